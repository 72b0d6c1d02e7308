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

# The north ports' nets run about 183 um on M7 from their pins over a
# slice down to their buffers in the spine, with no row on the way. Where
# the router put a wire between two others on neighbouring tracks, the
# coupling nearly doubled its capacitance (50 fF against 26 fF) and its
# slew at SS reached 0.36 to 0.37 ns against 0.32. With the north pins
# six tracks apart (floorplan), their nets keep a free M7 track on each
# side, at the least width. On pins two tracks apart this rule filled every
# M7 track over them, and the global router sent nets down M3 and M5.
create_ndr -name north_port -width {M7 0.032} -spacing {M7 0.096}
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set north_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_top} {
                assign_ndr -ndr north_port -net [$net getName]
                incr north_nets
                break
            }
        }
    }
}
puts "route: north-port rule on $north_nets nets"
if {$north_nets == 0} {
    error "route: no net of a north port found"
}

# Between the north slices the global router sent about 30 of those nets
# down the channels on M3 and M5, whose wires have several times M7's
# resistance (up to 0.472 ns of slew at SS); others it sent down the
# centre channel on M7, where the detailed router took them down on M5
# beside the clock trunk. The channels carry no other signal, so they get
# routing obstructions on M2 to M6, and every north net runs down on M7.
# Each obstruction reaches 1.2 um (two routing cells) over the slices on
# either side, which block those layers anyway; a global routing
# adjustment there had left the cells that straddle a channel's edge their
# tracks. The rows above the north slices stay open: with them closed too,
# global routing ended with 142 congested edges there.
set north_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldec_slice" && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        lappend north_slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set north_slices [lsort -integer -index 0 $north_slices]
if {[llength $north_slices] != 4} {
    error "route: [llength $north_slices] north slices found, 4 expected"
}
set die [$block getDieArea]
set reach [dbu 1.2]
set regions {}
foreach west [lrange $north_slices 0 end-1] east [lrange $north_slices 1 end] {
    lappend regions [list [expr {[lindex $west 1] - $reach}] [lindex $west 2] \
        [expr {[lindex $east 0] + $reach}] [lindex $west 3]]
}
set tech [ord::get_db_tech]
foreach region $regions {
    foreach layer {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$region
    }
    puts "route: no M2 to M6 over [lmap value $region {um $value}]"
}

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
