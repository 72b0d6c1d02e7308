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

source [file join [file dirname [info script]] arrivals.tcl]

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
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# trunk and H-tree
# The two roots stand 4.32 um above the spine's centre line, so that
# their nets run along it on M6. A net is named after its driver with
# _net added, because a net and an instance of the same name make the
# nodes of the parasitics ambiguous.
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set root_nets {}
set branch_nets {}
set column_nets {}
set flop_nets {}
foreach branch $branches side {west east} offset {-1.08 1.08} {
    set root_net [tree_buffer clock_root_$side $root_cell [expr {$die_centre + $offset}] \
        [expr {$spine_centre + 4.32}] $port_net]
    dict set root_nets $side $root_net
    set branch_net [tree_buffer clock_$side $tree_cell $branch $spine_centre $root_net]
    dict set branch_nets $side $branch_net
    foreach column $columns {
        if {abs($column - $branch) > abs([lindex $columns 1] - [lindex $columns 0])} continue
        set index [lsearch -real $columns $column]
        set column_net [tree_buffer clock_column_$index $tap_cell $column $spine_centre $branch_net]
        dict set column_nets $index $column_net
        dict set flop_nets $index [tree_buffer clock_flops_$index $leaf_root_cell $column \
            [expr {$spine_centre - 1.08}] $column_net]
    }
}

# The divider gets a root of its own under the clock pin. Hung on the
# west root, it drew that net's route up to the divider and then west on
# M4 at the least width, 80 ps slower than the east half.
set divider_net [tree_buffer clock_root_divider $leaf_root_cell $die_centre \
    [expr {$spine_high - 3.24}] $port_net]

# sinks to their taps
# Slices go to the tap of their column, the divider to its own root
# and every other flop to the tap of the nearest column.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        $iterm connect [dict get $column_nets [lsearch -real $columns $x]]
    } elseif {[string match *u_clock_div.divider* [$inst getName]]} {
        $iterm connect $divider_net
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

# wide wires for the trunk and the H-tree
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach net [concat $port_net [dict values $root_nets] [dict values $branch_nets] [dict values $column_nets]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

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
        if {[regexp {^clock_flops_(\d+)_net$} [$net getName] -> index]} {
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
                -buffer_name clock_delay_$group -net_name clock_delay_${group}_net]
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
set_dont_touch [get_cells {clock_root_* clock_west clock_east clock_column_* clock_flops_*}]
detailed_placement

# repair at SS
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival.
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures clock_SS

# Every signal port's net but clk's is kept as it is from here on, so that
# each port keeps the buffer that the placement gave it: setup repair
# removes the buffers that it finds to spare, and in one run took those of
# s_axil_araddr[7] and [10], which sign-off's port_buffers check asks for.
# The supply nets stay free, since global_connect ties no cell to a kept
# net: kept once, they left every fill cell's supply pins unconnected.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] eq "clk" || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    incr kept_port_nets
}
puts "clock: $kept_port_nets port nets kept"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage cts_setup
report_stage cts_SS
