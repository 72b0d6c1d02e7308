# Insertion delay and skew of both clocks over the flops of both levels, on
# the flat design at SS in functional mode

source [file dirname [info script]]/flat_design.tcl

if {!$clock_trees} {
    puts "FAIL clock latency: not measured, since a level has no clock tree yet"
    exit 1
}

# Latency is the late arrival of the rising edge at a flop's clock pin,
# with the constraints' 5% derate, counted from the clk port.
worst_slack -max
set passed 1
if {![judge parasitics_unmatched_names $unmatched == 0]} {
    set passed 0
}

proc statistics {times} {
    set sum [tcl::mathop::+ {*}$times]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    list $least $most [expr {$sum / [llength $times]}] [expr {$most - $least}]
}

# Flops by clock and level. SRAM clock pins are no flops of the tree, and
# the divider's register is its source rather than a sink, so both stay
# out of the figures; the divider's latency is shown apart.
set dividers {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        foreach cell [get_fanin -to [$clock sources] -flat -only_cells] {
            lappend dividers [get_full_name $cell]
        }
    }
}

set groups {}
set earliest {}
set latest {}
foreach clock {clk axil_clk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[string match fakeram* [[$instance cell] name]]} continue
        if {[get_full_name $instance] in $dividers} {
            puts [format "divider %.1f ps at %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
            continue
        }
        set owner [lindex [split [get_full_name $pin] /] 0]
        set level [expr {$owner in $slices ? "slice" : "top"}]
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} {
            puts "FAIL clock latency: no arrival at [get_full_name $pin]"
            exit 1
        }
        dict lappend groups ${clock}_$level $time
        set name [get_full_name $pin]
        if {![dict exists $earliest ${clock}_$level] || $time < [lindex [dict get $earliest ${clock}_$level] 0]} {
            dict set earliest ${clock}_$level [list $time $name]
        }
        if {![dict exists $latest ${clock}_$level] || $time > [lindex [dict get $latest ${clock}_$level] 0]} {
            dict set latest ${clock}_$level [list $time $name]
        }
        if {$level eq "slice"} {
            dict lappend by_slice $owner $time
        }
    }
}
foreach group {clk_slice clk_top axil_clk_top} {
    if {![dict exists $groups $group]} {
        puts "FAIL clock latency: no flops in group $group"
        exit 1
    }
}

# limits: 595 ps to slice flops, 714 ps on the divided clock, skew within
# 100 ps over all flops of both levels
foreach {group limit} {clk_slice 595 clk_top {} axil_clk_top 714} {
    lassign [statistics [dict get $groups $group]] least most mean skew
    set name latency_${group}
    figure ${name}_flops [llength [dict get $groups $group]]
    figure ${name}_min_ps [format %.1f $least]
    figure ${name}_mean_ps [format %.1f $mean]
    if {$limit eq ""} {
        figure ${name}_max_ps [format %.1f $most]
    } elseif {![judge ${name}_max_ps [format %.1f $most] <= $limit]} {
        set passed 0
    }
    figure ${name}_skew_ps [format %.1f $skew]
    puts [format "earliest %s %.1f ps at %s" $group {*}[dict get $earliest $group]]
    puts [format "latest %s %.1f ps at %s" $group {*}[dict get $latest $group]]
}

lassign [statistics [concat [dict get $groups clk_slice] [dict get $groups clk_top]]] least most mean skew
if {![judge skew_clk_both_levels_ps [format %.1f $skew] <= 100]} {
    set passed 0
}
lassign [statistics [dict get $groups axil_clk_top]] least most mean skew
if {![judge skew_axil_clk_ps [format %.1f $skew] <= 100]} {
    set passed 0
}
lassign [statistics [concat {*}[dict values $groups]]] least most mean skew
figure skew_all_flops_ps [format %.1f $skew]

# Split of the slices' latency: the top's part ends at the first cell on
# the slice's clock net, and the rest is inside the slice.
set top_parts {}
set inside_parts {}
foreach instance $slices {
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_property $pin direction] eq "input"} {
            lappend entry [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $entry]} {
        puts "FAIL clock latency: no clock cell on $instance/clk"
        exit 1
    }
    set top_part [tcl::mathfunc::max {*}$entry]
    lassign [statistics [dict get $by_slice $instance]] least most mean skew
    set inside [expr {$mean - $top_part}]
    puts [format "split %-32s top %6.1f ps, inside %6.1f ps (mean), flops %6.1f to %6.1f ps" \
        $instance $top_part $inside $least $most]
    lappend top_parts $top_part
    lappend inside_parts $inside
}
figure latency_top_to_slice_pin_max_ps [format %.1f [tcl::mathfunc::max {*}$top_parts]]
figure latency_top_to_slice_pin_min_ps [format %.1f [tcl::mathfunc::min {*}$top_parts]]
figure latency_inside_slice_max_ps [format %.1f [tcl::mathfunc::max {*}$inside_parts]]
figure latency_inside_slice_min_ps [format %.1f [tcl::mathfunc::min {*}$inside_parts]]

report_clock_latency -clock {clk axil_clk} -digits 1 > $::env(MEASURE_REPORTS)/clock_latency.rpt

puts "note: [expr {[clock seconds] - $start}] s in the timer"
if {!$passed} {
    puts "FAIL clock latency and skew at SS"
    exit 1
}
puts "PASS clock latency and skew at SS"
