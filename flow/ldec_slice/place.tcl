# ldec_slice placement: scan stitching, global placement, repair, legalization

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl

# The step runs up to global placement, or on from its database.
set step $::env(LDEC_STEP)

proc read_flow_constraints {} {
    global func_sdc min_layer max_layer min_clock_layer
    read_sdc $func_sdc

    # Scan enable and test mode stay free in the flow, so that the shift
    # paths from flop to flop get hold repair with the functional ones; the
    # sign-off modes hold them by case analysis.
    unset_case_analysis [get_ports {scan_en test_mode}]

    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

if {$step eq "global"} {
    open_stage floorplan
    read_flow_constraints

    # first placement, for the chain order only
    global_placement -density $place_density -skip_io
    stitch_scan_chains $scan_chains $scan_strip_height

    # timing-driven placement
    global_placement -timing_driven -routability_driven -density $place_density
    estimate_parasitics -placement
    save_stage global
    report_stage global
    exit
}

open_stage global
read_flow_constraints
estimate_parasitics -placement

# Electrical repair buffers the scan enable and the wide port nets.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage place
report_stage place

# congestion estimate, not saved
global_route -allow_congestion -congestion_report_file $build/place.congestion.rpt -verbose
