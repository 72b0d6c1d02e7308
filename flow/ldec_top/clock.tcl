# ldec_top clock tree: trunk and H-tree by hand, leaves by the tree builder,
# then repair at one corner a session

source [file join [file dirname [info script]] setup.tcl]

# The tree is built and setup repaired at SS; hold is repaired at FF in a
# session of its own, since with both corners loaded the divided clock
# takes the slow latency up to the divider at the fast corner too.
set step $::env(LDEC_STEP)

proc read_flow_constraints {} {
    global func_sdc min_layer max_layer min_clock_layer
    read_sdc $func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layers {M5 M6}
}

# Arrival of the rising clock edge at a pin, midway between early and late,
# in ps at the session's corner.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Least, mean and largest arrival over a clock's flops.
proc flop_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match *u_clock_div.divider* [get_full_name $inst]]} continue
        lappend times [clock_arrival $pin $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]
}

proc slice_pin_arrivals {} {
    global slice_clock_pin
    set times {}
    foreach slice [instances_of ldec_slice] {
        lappend times [clock_arrival [get_pins [$slice getName]/$slice_clock_pin] clk]
    }
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# Latency inside the slice from its view's clock tree arcs, in ps: the
# late rising edge at the clock slew that the column taps give.
proc slice_latency {} {
    global slice_pin_slew
    if {![info exists ::env(SLICE_LIB)] || $::env(SLICE_LIB) eq ""} {
        return 0.0
    }
    set file [open $::env(SLICE_LIB)]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text \
            -> template values]} {
        error "clock: the slice view has no clock tree arcs"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern {lu_table_template\(NAME\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}
    if {![regexp [string map [list NAME $template] $pattern] $text -> slews]} {
        error "clock: no slew index for $template in the slice view"
    }
    set best 0
    foreach slew [split $slews ,] index [lsearch -all [split $slews ,] *] {
        if {abs($slew - $slice_pin_slew) < abs([lindex [split $slews ,] $best] - $slice_pin_slew)} {
            set best $index
        }
    }
    lindex $values $best
}

proc report_clock_figures {stage} {
    global build
    set figures {}
    lassign [slice_pin_arrivals] least mean most
    dict set figures slice_pin_min_ps [format %.1f $least]
    dict set figures slice_pin_max_ps [format %.1f $most]
    dict set figures slice_internal_ps [format %.1f [slice_latency]]
    foreach clock {clk axil_clk} {
        lassign [flop_arrivals $clock] least mean most count
        dict set figures ${clock}_flops $count
        dict set figures ${clock}_min_ps [format %.1f $least]
        dict set figures ${clock}_mean_ps [format %.1f $mean]
        dict set figures ${clock}_max_ps [format %.1f $most]
        dict set figures ${clock}_spread_ps [format %.1f [expr {$most - $least}]]
    }
    write_figures $stage $figures
    dict for {name value} $figures {
        puts "figure $stage $name $value"
    }
    report_clock_latency -digits 1 > $build/$stage.latency.rpt
    report_clock_skew -digits 1 >> $build/$stage.latency.rpt
    report_clock_skew -hold -digits 1 >> $build/$stage.latency.rpt
}

if {$step eq "hold"} {
    open_stage cts_setup
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    save_stage cts
    report_stage cts_FF
    report_clock_figures clock_FF
    exit
}

open_stage place
read_flow_constraints
set block [ord::get_db_block]

# tap places
# Column taps stand at the middle of each column's pin edges, at the
# spine's centre line. The first level of the H-tree stands midway between
# two columns, the root at the die's centre.
set slices [instances_of ldec_slice]
set columns {}
set spine_low 0.0
set spine_high 1e9
foreach slice $slices {
    set box [$slice getBBox]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {[lsearch -real $columns $centre] < 0} {
        lappend columns $centre
    }
    if {[$slice getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [um [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [um [$box yMin]])}]
    }
}
set columns [lsort -real $columns]
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set die_centre [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set branches [list \
    [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

proc tree_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# trunk and H-tree
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set spine_net [tree_buffer clock_spine $root_cell $die_centre [expr {$spine_high - 2.16}] $port_net]
set column_nets {}
set flop_nets {}
foreach branch $branches side {west east} {
    set branch_net [tree_buffer clock_$side $tree_cell $branch $spine_centre $spine_net]
    foreach column $columns {
        if {abs($column - $branch) > abs([lindex $columns 1] - [lindex $columns 0])} continue
        set index [lsearch -real $columns $column]
        set column_net [tree_buffer clock_column_$index $tap_cell $column $spine_centre $branch_net]
        dict set column_nets $index $column_net
        dict set flop_nets $index [tree_buffer clock_flops_$index $leaf_root_cell $column \
            [expr {$spine_centre - 1.08}] $column_net]
    }
}

# sinks to their taps
# Slices go to the tap of their column, the divider to the spine buffer
# and every other flop to the tap of the nearest column.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        $iterm connect [dict get $column_nets [lsearch -real $columns $x]]
    } elseif {[string match *u_clock_div.divider* [$inst getName]]} {
        $iterm connect $spine_net
    } else {
        lassign [$inst getLocation] x y
        set nearest 0
        foreach column $columns index [lsearch -all $columns *] {
            if {abs([um $x] - $column) < abs([um $x] - [lindex $columns $nearest])} {
                set nearest $index
            }
        }
        $iterm connect [dict get $flop_nets $nearest]
    }
}
global_connect
detailed_placement

# leaves
set divided_net [[[$block findInst $divider_buffer] findITerm Y] getNet]
set leaf_nets [concat [lmap index [dict keys $flop_nets] {[dict get $flop_nets $index] getName}] \
    [$divided_net getName]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $tree_buffers -root_buf $leaf_root_cell \
    -max_skew $tree_max_skew -max_slew $tree_max_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_figures clock_built

# balance against the slice
# Slice flops see the slice's own latency behind its pin. Each column's
# leaves, the slices' pins or the divider get delay buffers in front of
# them until their mean arrival is that of the latest group.
proc column_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        if {[regexp {^clock_flops_(\d+)$} [$net getName] -> index]} {
            return $index
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set net [[$driver getInst] findITerm A]
        if {$net eq "NULL"} break
        set net [$net getNet]
    }
    return -1
}

proc column_arrivals {} {
    set block [ord::get_db_block]
    set sums {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        set iterm [[$block findInst [get_full_name $inst]] findITerm CLK]
        if {$iterm eq "NULL"} continue
        set index [column_of $iterm]
        if {$index < 0} continue
        dict lappend sums $index [clock_arrival $pin clk]
    }
    dict map {index times} $sums {
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
}

set inside [slice_latency]
set divider_pin [get_pins -of_objects [get_cells *u_clock_div.divider*] -filter "direction == input && is_clock"]

proc group_arrivals {inside} {
    set means [column_arrivals]
    lassign [slice_pin_arrivals] least pin_mean most
    dict set means slices [expr {$pin_mean + $inside}]
    lassign [flop_arrivals axil_clk] least axil_mean most
    dict set means divided $axil_mean
    return $means
}

proc delay_group {group count} {
    global delay_cell slice_clock_pin divider_pin
    switch $group {
        slices {
            set pins [lmap slice [instances_of ldec_slice] {get_pins [$slice getName]/$slice_clock_pin}]
        }
        divided {
            set pins [list $divider_pin]
        }
        default {
            set pins [list [get_pins clock_flops_$group/A]]
        }
    }
    foreach pin $pins {
        for {set i 0} {$i < $count} {incr i} {
            set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -buffer_name clock_delay_$group -net_name clock_delay_$group]
        }
    }
}

# The target is the latest group's mean before any delay is added. A
# delay buffer's worth is measured on each round and held between 15 and
# 40 ps, as the means also move by a few ps when the tree is estimated
# again.
set inserted 0
set step_delay {}
set means [group_arrivals $inside]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {group mean} $means {
    dict set step_delay $group 25.0
}
for {set round 0} {$round < 6} {incr round} {
    puts "clock: round $round, target [format %.1f $target], [dict map {group mean} $means {format %.1f $mean}] ps"
    set added {}
    dict for {group mean} $means {
        set count [expr {int(($target - $mean) / [dict get $step_delay $group])}]
        if {$target - $mean < $balance_tolerance || $count < 1} continue
        delay_group $group $count
        dict set added $group $count
        incr inserted $count
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set after [group_arrivals $inside]
    dict for {group count} $added {
        set gained [expr {([dict get $after $group] - [dict get $means $group]) / $count}]
        dict set step_delay $group [expr {min(40.0, max(15.0, $gained))}]
    }
    set means $after
}
puts "clock: $inserted delay buffers"
set_dont_touch [get_cells {clock_spine clock_west clock_east clock_column_* clock_flops_*}]
detailed_placement

# repair at SS
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival.
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures clock_SS

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage cts_setup
report_stage cts_SS
