# ldec_slice ECO round 1 at 850 MHz: setup by Vt swaps

source $::env(LDEC_ROOT)/flow/ldec_slice/setup.tcl
source $root/eco/lib.tcl
source $root/eco850/lib.tcl

set round eco850_1
set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set eco_sdc $root/constraints/ldec_slice.func_850.sdc

# both corners, SLVT views included
define_corners {*}$repair_corners
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach corner $repair_corners {
    foreach lib [concat [corner_libraries $corner] [slvt_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
read_slvt_lef
apply_wire_rc
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

foreach corner $repair_corners {
    read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
read_sdc $eco_sdc

set figures {}
foreach corner $repair_corners {
    set figures [dict merge $figures [slack_figures before $corner]]
}
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/before.setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/before.hold_FF.rpt

# At 1176 ps the 800 MHz slice misses setup at SS by 18.5 ps on 38 ends,
# all in the two rANS lanes (stage2_slot and stage2_base to state_a,
# state_b and state_read). These paths are about 30 cells deep, wire is
# under 1% of their delay and their largest fanout is 8, so the cause is
# cell delay, not distance. Every cell keeps its footprint and
# pins in a faster Vt (RVT to LVT, LVT to SLVT), so a swap needs no move
# and no new wire. Each end under setup_target gets the swaps of its
# slowest cells until their estimated gain covers its deficit, and the
# ends are timed again after each pass.
set setup_target 20.0
set passes 10

# Fill next to an SLVT cell must carry its implant, so the SLVT fillers
# join the level's fill.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

set clocks_before [clock_signature]
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
remove_fillers
global_route -start_incremental

set log [open $build/${round}.edits w]
set swaps [swap_for_setup SS $setup_target $passes $log]
close $log
dict for {kind count} $swaps {
    dict set figures edits_$kind $count
}

# The swaps move no cell, so legalization must leave every cell in place.
place_changed $cells_before
check_placement -verbose
set changes [changed_cells $cells_before]
if {[llength [dict get $changes moved]] || [llength [dict get $changes added]]} {
    error "$round: a Vt swap moved or added a cell"
}
set dropped [drop_touched_wires $cells_before [dict replace $changes resized {}]]
global_route -end_incremental
detailed_route -output_drc $build/${round}.drc.rpt -verbose 1
set violations [router_violations $build/${round}.drc.rpt]
if {$violations > 0} {
    error "$round: $violations router violations left, see $build/${round}.drc.rpt"
}
set renamed [refill $fill_cells $fill_before ${round}_fill_]
check_placement -verbose

if {[clock_signature] ne $clocks_before} {
    error "$round: the edits changed the clock tree"
}
dict for {kind names} $changes {
    dict set figures cells_$kind [llength $names]
}
dict set figures nets_routed_again $dropped
dict set figures fill_renamed $renamed
dict set figures router_violations $violations

write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/$design.spef
}
foreach corner $repair_corners {
    set figures [dict merge $figures [slack_figures after $corner]]
}
write_figure_file $build/${round}.figures $figures
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/after.setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/after.hold_FF.rpt
