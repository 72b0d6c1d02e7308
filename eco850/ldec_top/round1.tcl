# ldec_top ECO round 1 at 850 MHz: setup at SS with the 850 MHz slice

source $::env(LDEC_ROOT)/flow/ldec_top/setup.tcl
source $root/eco/lib.tcl
source $root/eco850/lib.tcl

set round eco850_1
set eco_sdc $root/constraints/ldec_top.func_850.sdc

# The round runs at SS alone: with both corners loaded, the divided clock
# would take the slow latency up to the divider at FF too.
define_corners $corner
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $corner_libs [slvt_libraries $corner]] {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
read_slvt_lef
apply_wire_rc
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

set figures [slack_figures before $corner]
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/before.setup_SS.rpt

# Every end under setup_target at SS gets the Vt swaps of the slice's
# round 1. The top's own paths are shorter than the slice's, so the round
# is expected to leave most of them alone.
set setup_target 20.0
set passes 10
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

set clocks_before [clock_signature]
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
remove_fillers
global_route -start_incremental

set log [open $build/${round}.edits w]
set swaps [swap_for_setup $corner $setup_target $passes $log]
close $log
dict for {kind count} $swaps {
    dict set figures edits_$kind $count
}

place_changed $cells_before
check_placement -verbose
set changes [changed_cells $cells_before]
if {[llength [dict get $changes moved]] || [llength [dict get $changes added]]} {
    error "$round: a Vt swap moved or added a cell"
}
set dropped [drop_touched_wires $cells_before [dict replace $changes resized {}]]
global_route -end_incremental
detailed_route -output_drc $build/${round}.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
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
read_spef $build/$design.spef
set figures [dict merge $figures [slack_figures after $corner]]
write_figure_file $build/${round}.figures $figures
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/after.setup_SS.rpt
