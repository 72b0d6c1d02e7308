# ldec_top placement at the slow corner, and the first global route

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/scan.tcl

open_stage floorplan
read_sdc $func_sdc

# Scan enable and test mode stay free in the flow, so that they get buffer
# trees and the shift paths get hold repair; the sign-off modes hold them by
# case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Spine and port nets run for hundreds of microns on M4 to M7, so wires are
# estimated with M4 and M5 rather than the platform's mean of the lower
# layers.
set_wire_rc -signal -layers {M4 M5}

# first placement, for the chain order only
global_placement -density $place_density -skip_io
set chains [stitch_scan_chains $scan_chains $scan_strip_height $scan_first_chain]

# Chains are numbered in the order in which their clocks are found, so
# chain 32 is put on clk here if it came out on axil_clk.
set core_clock [[[[ord::get_db_block] findBTerm clk] getNet] getName]
if {[lindex [clock_root [lindex $chains 0 0]] 0] ne $core_clock} {
    set chains [lreverse $chains]
    foreach chain $chains index [list $scan_first_chain [expr {$scan_first_chain + 1}]] {
        [[lindex $chain 0] findITerm SI] connect [port_net "scan_in\[$index\]"]
        drive_port "scan_out\[$index\]" [[[lindex $chain end] findITerm QN] getNet]
    }
}

# No chain may end on a flop of the reset and clock logic, where the
# crossing check would see a synchronizer stage drive a port.
foreach chain $chains index [list $scan_first_chain [expr {$scan_first_chain + 1}]] {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    if {[string match u_clock_reset.* [$last getName]]} {
        error "scan: chain $index ends on [$last getName]"
    }
    puts "scan: chain $index, [llength $chain] flops on [lindex [clock_root $first] 0],\
        from [$first getName] to [$last getName]"
}

# global placement, and a buffer at every port that switches
global_placement -timing_driven -density $place_density
buffer_ports

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $build/place.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place.electrical.rpt
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
report_design_area
save_stage place

# cell pins, for the pin density and spacing windows
set out [open $build/place.pins w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            puts $out "[um $x] [um $y] [$inst getId]"
        }
    }
}
close $out

# first global route
global_route -verbose -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $build/route_global.congestion.rpt
write_guides $build/route_global.guides
estimate_parasitics -global_routing
set routed_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set routed_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/route_global.paths.rpt

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
write_figures place [dict create cells $cells cell_area_um2 [format %.1f $area] \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns \
    routed_setup_wns_ps $routed_wns routed_setup_tns_ps $routed_tns]
save_stage route_global
