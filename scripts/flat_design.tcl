# Flat design: the top's netlist with the slice's netlist linked into all
# eight instances, each level's parasitics, and the top's constraints of
# one mode at one corner

set start [clock seconds]
set platform $::env(PLATFORM_DIR)
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set root $::env(LDEC_ROOT)
source [file dirname [info script]]/measure_kit.tcl

# A figure line for the run records, and a verdict against a limit
proc figure {name value} {
    puts "FIGURE $name $value"
}

proc judge {name value relation limit} {
    figure $name $value
    if {$value eq "" || ![string is double -strict $value]} {
        puts "FAIL $name: no figure"
        return 0
    }
    if {[expr "\$value $relation \$limit"]} {
        puts "PASS $name $value $relation $limit"
        return 1
    }
    puts "FAIL $name $value, limit $relation $limit"
    return 0
}

# Each level as its data step left it: the netlist, the parasitics at
# this corner, and the stage and database that they came from
proc level_data {level folder} {
    global corner
    set data [dict create netlist $folder/netlist.v spef $folder/$corner.spef]
    foreach file [list $folder/data.tcl $folder/netlist.v $folder/$corner.spef] {
        if {![file readable $file]} {
            error "$file is missing: no layout data of $level"
        }
    }
    source $folder/data.tcl
    dict set data stage $stage
    puts "data: $level, $stage database [file tail $database] ($database)"
    puts "data: $level parasitics $parasitics"
    return $data
}

set slice [level_data ldec_slice $::env(MEASURE_SLICE)]
set top [level_data ldec_top $::env(MEASURE_TOP)]

measure_liberty $platform $corner
read_verilog [dict get $slice netlist]
read_verilog [dict get $top netlist]
link_design ldec_top

# the eight slices, by their master
set slices [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == ldec_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    error "found [llength $slices] slice instances, not 8: $slices"
}

# Parasitics, the top's first and then each slice's under its instance. A
# name of the file that the netlist lacks leaves its net partly annotated,
# so each one counts against the run.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    read_spef {*}$args $file
    set messages [sta::redirect_string_end]
    set unmatched 0
    foreach line [split $messages \n] {
        if {[string match "Warning*not found*" $line]} {
            if {[incr unmatched] <= 5} {
                puts "parasitics: $line"
            }
        }
    }
    return $unmatched
}

set unmatched [read_parasitics [dict get $top spef]]
foreach instance $slices {
    incr unmatched [read_parasitics [dict get $slice spef] -path $instance]
}

# The clocks are propagated once both levels have a tree. Before that the
# top's clock net is one unbuffered wire to every flop, so clocks stay
# ideal and no latency is measured.
set tree_stages {cts route final signoff}
set clock_trees [expr {[dict get $slice stage] in $tree_stages && [dict get $top stage] in $tree_stages}]
if {$clock_trees} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/ldec_top.$mode.sdc

# The constraints set the ports' loads after the parasitics were read, and
# the timer takes a new load only with its net's parasitics read again.
read_parasitics [dict get $top spef]
if {$clock_trees} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated"
} else {
    puts "clocks: ideal, since a level has no clock tree yet"
}
puts "parasitics: $unmatched names in the files that the netlist lacks"
