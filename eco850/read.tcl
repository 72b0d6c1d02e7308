# Setup paths of a routed database at one corner: failing ends, the cells
# that most failing paths share, and stage by stage whether cell, wire or
# fanout makes the delay

source $::env(ECO_SETUP)
source $root/eco/lib.tcl

set stem $::env(ECO_STEM)
set limit [expr {[info exists ::env(ECO_SLACK_LIMIT)] ? $::env(ECO_SLACK_LIMIT) : 0.0}]

define_corners $corner
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $corner_libs [slvt_libraries $corner]] {
    read_liberty $lib
}
if {[info exists ::env(SLICE_LEF)]} {
    read_lef -library $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIB)
}
read_db $::env(ECO_DB)
read_slvt_lef
apply_wire_rc
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set ends [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]
set tns 0.0
set shared [dict create]
set out [open $stem.paths w]
puts $out "# ends with setup slack under $limit ps: [llength $ends]"
foreach end $ends {
    set slack [get_property $end slack]
    set tns [expr {$tns + min($slack, 0.0)}]
    set cell_delay 0.0
    set wire_delay 0.0
    set worst_fanout 0
    set last_arrival ""
    set last_was_output 0
    set stages {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne ""} {
            set step [expr {$arrival - $last_arrival}]
            if {[get_property $pin direction] eq "input"} {
                set wire_delay [expr {$wire_delay + $step}]
            } else {
                set cell_delay [expr {$cell_delay + $step}]
            }
        }
        set last_arrival $arrival
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set net [get_nets -of_objects $pin]
            set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
            set worst_fanout [expr {max($worst_fanout, $fanout)}]
            set inst [get_full_name [get_cells -of_objects $pin]]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            dict incr shared "$inst $master"
            lappend stages "$inst:$master:fo$fanout"
        }
    }
    puts $out [format "%8.1f cell %6.1f wire %6.1f fanout %3d %s <- %s" $slack $cell_delay $wire_delay \
        $worst_fanout [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    puts $out "         [join $stages { }]"
}
puts $out [format "# tns %.1f" $tns]
puts $out "# cells on the most paths"
foreach {cell count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $shared] 0 79] {
    puts $out "$count $cell"
}
close $out
puts "read: [llength $ends] ends under $limit ps, tns [format %.1f $tns]"
report_checks -path_delay max -group_path_count 30 -fields {capacitance slew fanout input_pins} -digits 1 > $stem.setup.rpt
report_worst_slack -max
report_worst_slack -min
