# ldec_slice routing to M6, fill, final database and timing on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/session.tcl
source $::env(LDEC_LAYOUT_HOOKS)

open_corners cts
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer

# global route, and repair on its wires
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute
repair_timing -setup -setup_margin $setup_repair_margin
unset_dont_use $hold_cells
repair_hold $hold_repair_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_repaired

detailed_route -output_drc $build/route.drc.rpt -verbose 1

# repair on extracted wires
# Port budgets count from the mean clock arrival, which moves by a few ps
# once the tree's wires are extracted, so hold at the port registers is
# repaired again here.
repair_extracted $setup_repair_margin $hold_repair_margin $platform/rcx_patterns.rules \
    $build/route.drc.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
set final $::env(LDEC_FINAL)
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_stage route
report_corners route
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $build/route.paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $build/route.hold_$corner.rpt
}
