# Clock arrivals at the top's flops and the slices' clock pins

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
    set inside [slice_latency]
    dict set figures slice_pin_min_ps [format %.1f $least]
    dict set figures slice_pin_max_ps [format %.1f $most]
    dict set figures slice_internal_ps [format %.1f $inside]
    dict set figures slice_flops_ps [format %.1f [expr {$mean + $inside}]]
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
