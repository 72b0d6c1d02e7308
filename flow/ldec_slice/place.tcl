# ldec_slice placement: scan stitching, global placement, repair, legalization

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl
source [file dirname [info script]]/session.tcl

# The step runs up to global placement, or on from its database.
set step $::env(LDEC_STEP)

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

# port buffers
# Sign-off asks for a buffer at every port that switches. The input
# buffers also give the port registers part of the delay that their hold
# budget needs.
buffer_ports -inputs -outputs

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
