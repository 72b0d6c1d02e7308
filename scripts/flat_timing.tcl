# Setup and hold of the flat design in one mode at one corner, the worst
# paths across the slice boundary, and the worst slack of each slice
# instance

source [file dirname [info script]]/flat_design.tcl

set reports $::env(MEASURE_REPORTS)
file mkdir $reports
set tag flat_${mode}_$corner
set passed 1
if {![judge parasitics_unmatched_names $unmatched == 0]} {
    set passed 0
}

# whole design
foreach {check side} {setup max hold min} {
    set wns [format %.1f [worst_slack -$side]]
    set tns [format %.1f [total_negative_slack -$side]]
    figure ${tag}_${check}_tns_ps $tns
    if {![judge ${tag}_${check}_wns_ps $wns >= 0]} {
        set passed 0
    }
}

# Paths across the slice boundary pass the slices' own pins, inputs for
# paths into a slice and outputs for paths out of one.
set inputs {}
set outputs {}
foreach instance $slices {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set out [open $reports/$tag.boundary.rpt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts "FAIL ${tag}_${direction}_slice_${check}: no constrained path crosses the boundary"
            set passed 0
            continue
        }
        set worst [lindex $ends 0]
        set slack [format %.1f [get_property $worst slack]]
        figure ${tag}_${direction}_slice_${check}_wns_ps $slack
        puts "worst $check path [string map {_ " "} $direction] a slice:\
            [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]\
            slack $slack"
        puts $out "# $check, paths [string map {_ " "} $direction] a slice"
        foreach end $ends {
            puts $out [format "%10.1f %s -> %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $out ""

        sta::redirect_file_begin $reports/$tag.${direction}_slice.$check.rpt
        sta::report_path_end $worst
        sta::redirect_file_end
    }
}
close $out

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/$tag.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/$tag.hold.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/$tag.worst_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/$tag.worst_hold.rpt

# Every end under 30 ps of hold at FF, in each group, since the hold report
# lists only the 20 worst. The timer takes an unknown group name with a
# warning for all groups, so each name is checked first.
if {$corner eq "FF"} {
    set hold_limit 30
    set out [open $reports/$tag.hold_under$hold_limit.rpt w]
    foreach group [sta::path_group_names] {
        if {![sta::is_path_group_name $group]} {
            puts "FAIL ${tag}_hold_under$hold_limit: no path group $group"
            set passed 0
            continue
        }
        set ends [find_timing_paths -path_delay min -path_group [list $group] -slack_max $hold_limit \
            -group_path_count [expr {[sta::endpoint_count] + 1}] -endpoint_path_count 1 -sort_by_slack]
        puts $out "# hold under $hold_limit ps, group $group, [llength $ends] ends"
        foreach end $ends {
            puts $out [format "%10.1f %s -> %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $out ""
        set summary "worst hold under $hold_limit ps, group $group: [llength $ends] ends"
        if {[llength $ends]} {
            set worst [lindex $ends 0]
            append summary ", [get_full_name [get_property $worst startpoint]] ->\
                [get_full_name [get_property $worst endpoint]] slack [format %.1f [get_property $worst slack]]"
        }
        puts $summary
    }
    close $out
}

# Worst slack of each slice instance, inside it and across its boundary,
# setup at SS and hold at FF. Each slice's cells start a path group of its
# own, so that every endpoint keeps its worst path from each slice and from
# the rest of the design apart, and the endpoints of all groups are then
# sorted by the instance that their paths start and end in.
set placement_start [clock seconds]
switch $corner {
    SS { set check setup; set side max }
    FF { set check hold; set side min }
    default { error "no placement check at corner $corner" }
}

set cells [get_cells -hierarchical *]
set names [lmap cell $cells { get_full_name $cell }]
# The instance names hold brackets, which a glob pattern reads as a set of
# characters, so they are escaped.
set group 0
foreach instance $slices {
    set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $instance]/*
    group_path -name placement_[incr group] \
        -from [lmap index [lsearch -all -glob $names $pattern] { lindex $cells $index }]
}

proc slice_of {pin} {
    set name [get_full_name $pin]
    foreach instance $::slices {
        if {[string equal -length [string length $instance/] $instance/ $name]} {
            return $instance
        }
    }
    return ""
}

set ends [find_timing_paths -path_delay $side -group_path_count [expr {[sta::endpoint_count] + 1}] \
    -endpoint_path_count 1]
foreach end $ends {
    set slack [get_property $end slack]
    set from [slice_of [get_property $end startpoint]]
    set to [slice_of [get_property $end endpoint]]
    if {$from ne "" && $from eq $to} {
        set kinds [list $from inside]
    } else {
        set kinds {}
        if {$from ne ""} {
            lappend kinds $from boundary
        }
        if {$to ne ""} {
            lappend kinds $to boundary
        }
    }
    foreach {instance kind} $kinds {
        if {![info exists placement_slack($instance,$kind)] || $slack < $placement_slack($instance,$kind)} {
            set placement_slack($instance,$kind) $slack
            set placement_path($instance,$kind) $end
        }
    }
}

# An instance without a path of a kind shows none, never a slack.
set out [open $reports/$tag.placements.rpt w]
puts $out "# worst $check slack (ps) of each slice instance, $mode mode at $corner"
set table {}
foreach instance $slices {
    set row [list $instance]
    foreach kind {inside boundary} {
        if {[info exists placement_slack($instance,$kind)]} {
            set value [format %.1f $placement_slack($instance,$kind)]
            set end $placement_path($instance,$kind)
            puts $out [format "%-32s %-8s %10s %s -> %s" $instance $kind $value \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        } else {
            set value none
            puts $out [format "%-32s %-8s %10s no constrained path" $instance $kind $value]
        }
        figure "placement $instance $mode $corner $kind ${check}_ps" $value
        lappend row $value
    }
    lappend table $row
}
close $out

puts [format "placement %-32s %10s %10s" "$mode $corner $check (ps)" inside boundary]
foreach row $table {
    puts [format "placement %-32s %10s %10s" {*}$row]
}
puts "note: [expr {[clock seconds] - $placement_start}] s for the placement figures, [llength $ends] paths sorted"

puts "note: [expr {[clock seconds] - $start}] s in the timer"
if {!$passed} {
    puts "FAIL flat timing, $mode mode at $corner"
    exit 1
}
puts "PASS flat timing, $mode mode at $corner"
