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
# Spine rows run M1 and M2 rails, tied up through M5 and M6 straps. M7
# crosses the slices and picks up their M6 straps, and M8 and M9 carry the
# supply from the bumps (one rail every 24 um on M9, each rail's bumps
# 48 um apart). The M5 and M6 pitches were halved after the first static
# drop analysis, whose worst drop lay in the spine's rails at its centre.
set m5_pitch 5.4
set m6_pitch 11.7
# The drop analysis draws a slice's current at the middle of each of its
# M6 pins, on the slice's vertical centre line. With M7 at a 10.8 um pitch
# the nearest strap of a rail lay up to 2.6 um from that line, and the
# 0.288 um pin alone dropped about 6 mV at 50 mW a slice. The M7 pitch is
# therefore an 18th of the column pitch, and each slice's centre line lies
# between a VSS and a VDD strap (see the floorplan).
set m7_straps_per_column 18
# A bump feeds its strap at a few points, and M9 has 0.4 ohm a square, so
# the current crowds there: with 1.6 um straps the slices dropped 1.9% at
# sign-off, and 1.54% with 6.4 um straps at 24.4 mW a slice. From the
# slices' centre lines the current then ran 10 to 14 um along M8 to the
# nearest strap of its rail. One 16 um strap a rail every 48 um brought the
# drop to 0.84%, but the kit allows M9 at most 2 um wide (rule M9.W.5; 32
# markers in the second whole sign-off run), and pdngen leaves out a strap
# that stands 1 um from another of its own net, so a rail cannot be a band
# of narrow straps. M9 therefore runs as M8 does: 2 um straps of the two
# rails in turn at the least spacing of wide wires (1 um, rule M9.S.8), a
# rail every 6 um. Each rail keeps 2 um of M9 in 6, about as much metal as
# the 16 um straps gave, and every slice's centre line lies within 3 um of
# a strap of each rail. A ground strap lies on every ground bump column
# and the supply bump columns lie between two supply straps (see the bumps
# below).
set m9_width 2.0
set m9_pitch 6.0
set m9_offset 2.0
# M8 carries that current sideways to M9 and allows at most 2 um, so its
# straps are that wide at the least spacing of wide wires (1 um). That
# took the drop from 1.26% to 0.84% at 50 mW a slice, against a 10.8 um
# pitch.
set m8_width 2.0
set m8_pitch 6.0

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# placement
set place_density 0.60

# scan
# The divider, the s_axil_phase copy and the reset synchronizers' two
# asynchronous stages stay plain flops. The top's chains follow the slices'
# 32: chain 32 on clk and chain 33 on axil_clk.
set scan_master_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_keep {
    u_clock_reset.u_clock_div.divider*
    u_clock_reset.axil_phase*
    u_clock_reset.u_core_sync.*
    u_clock_reset.u_axil_sync.*
}
set scan_first_chain 32
set scan_chains 2
set scan_strip_height 10.8
set divider_buffer u_clock_reset.u_clock_div.u_clock_buffer

# clock tree
# clk runs from the north pin down the centre channel on M7 to three
# roots in the spine: one for each half of an H-tree of two levels along
# the spine's centre line, and one for the divider. The H-tree ends in
# one tap at each column, in the middle of the pin edges of its two
# slices. Each tap drives its two slices' clock pins and a buffer for the
# top's clk flops within the column's reach, under which the tree builder
# grows the leaves. The divider's own root lets the divided clock's leaves
# be balanced with those of clk and keeps the west root to one load.
# Clock cells are LVT, which the SLVT limit does not count.
set root_cell BUFx12f_ASAP7_75t_L
set tree_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set leaf_root_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 40
set tree_max_slew 60
# The trunk and the H-tree run hundreds of microns at about 12 ohm/um on
# M6 and M7 at the least width, which took about 100 ps of wire delay and
# slew at SS. On those layers their nets get the second width of the width
# table and twice the spacing. M4 and M5 keep the least width, because a
# wider wire there can't reach the slices' clock pins between their
# neighbours.
set trunk_rule_width {M6 0.16 M7 0.16}
set trunk_rule_spacing {M6 0.064 M7 0.064}
# Slice flops and the top's flops must meet within the skew budget. The
# slice flops see the latency inside the slice that its SS view gives, so
# whichever of them and the top's leaves come early are delayed.
set slice_clock_pin clk
set slice_pin_slew 40
set balance_tolerance 15

# repair after the tree
# The slew margin covers the long port nets, whose routed wires came out
# at least 17% slower than their estimate.
set setup_margin 0
set hold_margin 20
set slew_margin 20
set cap_margin 10

# repair after routing
# Hold is repaired again on the extracted wires, one corner a session, and
# only the new and resized cells move.
set routed_hold_margin 10

# routing
set fill_cells {}
foreach vt {R L} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# static IR drop
# The chip's bumps are taken at 48 um per rail, on the M9 straps, as
# 16 um pads at 0.63 V (SS). Activity is a flat 0.1 until the workload's
# is read. A slice's macros draw 16.6 mW by the specification (8 x 1.5,
# 2 x 1.8 and 1.0), and its logic, 7,421 um2 at placement, the top's
# power density.
set bump_pitch 48.0
set bump_size 16
# the first ground bump column; the supply's lie half a bump pitch east
set bump_offset 8.0
set supply_volts 0.63
set switching_activity 0.1
set slice_macro_mw 16.6
set slice_logic_area 7421.0
