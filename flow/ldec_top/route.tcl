# ldec_top routing to M7 at the slow corner, and fill

source [file join [file dirname [info script]] setup.tcl]

open_stage cts
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_wire_rc -signal -layers {M4 M5}

# global route, and setup repair on its wires
global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
set global_wns [worst_slack -max]
if {$global_wns < $setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/route_global_cts.paths.rpt
set routed_global_wns [format %.1f [worst_slack -max]]
write_guides $build/route.guides

# detailed route
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route_SS
set violations 0
if {[file exists $build/route.drc.rpt]} {
    set file [open $build/route.drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
write_figures route_extra [dict create global_route_wns_ps $routed_global_wns \
    router_violations $violations]
