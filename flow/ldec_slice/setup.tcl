# ldec_slice settings, by stage

set design ldec_slice
set root $::env(LDEC_ROOT)
set build $::env(LDEC_BUILD)
set platform $::env(PLATFORM_DIR)
source $root/flow/lib/common.tcl

set_thread_count $::env(LDEC_THREADS)

# kit: RVT and LVT cells at one corner (SS unless named), SRAM views last
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set corner [expr {[info exists ::env(LDEC_CORNER)] ? $::env(LDEC_CORNER) : "SS"}]
proc corner_libraries {corner} {
    global platform macro_masters
    set libraries {}
    foreach vt {RVT LVT} {
        foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach master $macro_masters {
        lappend libraries $platform/lib/NLDM/$master.lib
    }
    return $libraries
}
set corner_libs [corner_libraries $corner]

# SLVT is not read, so that the base leaves the 800 MHz ECO its Vt
# headroom. Flops without a scan twin and the asynchronous flop are barred.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

set func_sdc $root/constraints/ldec_slice.func.sdc

# synthesis
# Synthesis aims 50 ps inside the signed-off clock. The 800 MHz ECO may
# only size cells and swap their Vt, and 800 MHz takes 48.7 ps of period
# and gives back 1.5 ps of uncertainty, so the base is built to meet it in
# logic depth. The signed-off constraints keep 39 ps (3% of 1298.7 ps).
set synth_setup_uncertainty {clk 89}

# floorplan
# The floorplan sizes the core from the netlist. Cells are counted at their
# scan masters' area and grown by cell_growth, the taps, clock tree, repair
# and hold buffers that the routed block adds to them (slice route run 3:
# 7,294.7 um2 of cells at the floorplan, 7,827.5 um2 routed and 96.5 um2 of
# taps). With the macros, that area over target_utilization gives the core,
# whose height is a whole number of 2.16 um macro grid steps and whose width
# is a whole number of 0.216 um steps.
set core_margin 2.16
set target_utilization 0.52
set cell_growth 0.0863
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.16
set pin_escape 5.4
set pin_layers {M3 M5}

# routing
set min_layer M2
set max_layer M6
set min_clock_layer M4
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# placement
set place_density 0.62
set scan_chains 4
set scan_strip_height 10.8
set scan_master_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# clock tree
# The platform estimates every clock wire at 51 ohm/um, while the tree is
# routed on M5 at 19, so the estimate follows M5. The buffers are LVT,
# since RVT ones gave 280 to 300 ps of insertion against the 250 ps that
# the slice is given. Skew is held well inside the 100 ps budget so that
# the tree, which the 800 MHz ECO freezes, keeps its margin.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40

# repair after the tree, at both corners
# Setup is repaired 50 ps beyond the signed-off clock for the same reason as
# in synthesis. Hold keeps 6 ps in hand, since hold inside a block reads 4
# to 6 ps worse on flat timing across the levels than alone.
set repair_corners {SS FF}
set setup_repair_margin 50
set hold_repair_margin 6
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
