# ldec_top settings, by stage

set design ldec_top
set root $::env(LDEC_ROOT)
set build $::env(LDEC_BUILD)
set platform $::env(PLATFORM_DIR)
source $root/flow/lib/common.tcl

set_thread_count $::env(LDEC_THREADS)

# kit: RVT and LVT cells at one corner (SS unless named), then the slice's
# abstract and, once the slice is placed, its timing view at that corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [expr {[info exists ::env(SLICE_LEF)] ? [list $::env(SLICE_LEF)] : {}}]
set corner [expr {[info exists ::env(LDEC_CORNER)] ? $::env(LDEC_CORNER) : "SS"}]
set corner_libs {}
foreach vt {RVT LVT} {
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        lappend corner_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
    lappend corner_libs $::env(SLICE_LIB)
}
set synth_blackboxes {ldec_slice}

# SLVT is not read, so that the base leaves the 800 MHz ECO its Vt
# headroom. Flops without a scan twin are barred. The reset synchronizers
# keep the asynchronous flop, as they are not scanned.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

set func_sdc $root/constraints/ldec_top.func.sdc

# floorplan
# Two rows of four slices on a horizontal spine. The spine height is 260
# rows (70.2 um), which keeps the worst cross-section of about 1,300 spine
# wires under 60% of the M4 and M6 tracks. Channels between slices stay
# under 12 um and take a whole number of 0.432 um steps, where the site
# grid and the M3 and M5 tracks meet, so that the pins of every slice sit
# on the top's tracks.
set site asap7sc7p5t
set row_height 0.27
set spine_rows 260
set channel_limit 12.0
set x_step 0.432
set slice_columns 4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set channel_halo 6.48
set pin_escape 2.16
# The pin placer puts no pin over a macro that touches the die edge, so the
# north row stays four rows below it.
set north_margin 1.08
set hor_pin_layers {M4 M6}
set ver_pin_layers {M7}

# power grid
# Spine rows run M1 and M2 rails, tied up through M5 straps and sparse M6
# straps. M7 crosses the slices and picks up their M6 straps, and M8 and M9
# carry the supply from the bumps (one rail every 24 um on M9, each rail's
# bumps 48 um apart).
set m5_pitch 10.8
set m6_pitch 23.4
set m7_pitch 10.8
set m8_pitch 21.6
set m9_pitch 48.0

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# placement
set place_density 0.60
