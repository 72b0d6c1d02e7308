# ldec_top repair on the routed layout at one corner, and the new cells routed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] arrivals.tcl]

set input_stage $::env(LDEC_INPUT_STAGE)
set output_stage $::env(LDEC_OUTPUT_STAGE)

open_stage $input_stage
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set block [ord::get_db_block]

# cells and their nets before the repair
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set hold_before [format %.1f [worst_slack -min]]
set setup_before [format %.1f [worst_slack -max]]
report_check_types -max_slew -max_capacitance -violators > $build/${output_stage}.electrical_before.rpt

# repair
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $setup_margin

# Cells that kept their master are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized, moved or removed cell lose their wires, and the
# router draws them again.
set touched {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $cell 2] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "repair: $added cells added, $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $build/${output_stage}.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $output_stage

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $output_stage
report_clock_figures clock_$output_stage
set violations 0
if {[file exists $build/${output_stage}.drc.rpt]} {
    set file [open $build/${output_stage}.drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
write_figures ${output_stage}_extra [dict create hold_before_ps $hold_before setup_before_ps $setup_before \
    cells_added $added nets_routed_again $rerouted router_violations $violations]
