# Setup and hold of the flat design in one mode at one corner, and the
# worst paths across the slice boundary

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

puts "note: [expr {[clock seconds] - $start}] s in the timer"
if {!$passed} {
    puts "FAIL flat timing, $mode mode at $corner"
    exit 1
}
puts "PASS flat timing, $mode mode at $corner"
