# ldec_top ECO round 1 at 800 MHz: setup at SS by Vt swaps on the worst
# paths

source $::env(LDEC_ROOT)/flow/ldec_top/setup.tcl
source $root/eco/lib.tcl

set round eco1
set eco_sdc $root/constraints/ldec_top.func_800.sdc

# The round runs at SS alone: with both corners loaded, the divided clock
# would take the slow latency up to the divider at FF too. Hold at FF is
# read afterwards in a session of its own.
define_corners $corner
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $corner_libs [slvt_libraries $corner]] {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
read_slvt_lef
apply_wire_rc
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

set figures [slack_figures before $corner]
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/before.setup_SS.rpt

# Every end under setup_target at SS has the cells of its worst path
# swapped to a faster Vt, the slowest stage first, RVT to LVT and then LVT
# to SLVT, until it reaches the target. Flops, macros, clock cells and the
# cells on port nets (kept since the clock tree) stay as they are. A cell
# whose hold slack at SS is under hold_guard is left too, as it most likely
# holds a path that only just meets hold at FF. The target is 0 in the
# flow's own timing, which read the previous top's setup 22 ps below
# sign-off (+53.8 against +76.2 ps at 770 MHz).
set setup_target 0.0
set hold_guard 30.0
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc swappable {inst} {
    global hold_guard
    set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set master [$odb_inst getMaster]
    if {[$master isBlock] || [$odb_inst isDoNotTouch] || [$master isSequential]} {
        return 0
    }
    foreach iterm [$odb_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            return 0
        }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < $hold_guard} {
            return 0
        }
    }
    return 1
}

set clocks_before [clock_signature]
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
remove_fillers
global_route -start_incremental

set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_target]
set swaps 0
set short {}
set log [open $build/${round}.edits w]
foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin slack_max] >= $setup_target} continue

    # stages of the worst path, slowest first
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $point_pin direction] eq "output" && $previous ne ""} {
            lappend stages [list [expr {$arrival - $previous}] [$point_pin instance]]
        }
        set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {[get_property $pin slack_max] >= $setup_target} break
        set inst [lindex $stage 1]
        if {![swappable $inst]} continue
        set master [get_name [get_lib_cells -of_objects $inst]]
        set target [string map $faster $master]
        if {$target eq $master || [get_lib_cells -quiet */$target] eq ""} continue
        replace_cell [get_full_name $inst] $target
        incr swaps
        puts $log "swap [get_full_name $inst] $master $target for [get_full_name $pin]"
    }
    if {[get_property $pin slack_max] < $setup_target} {
        lappend short [get_full_name $pin]
        puts $log "short [get_full_name $pin] [format %.1f [get_property $pin slack_max]]"
    }
}
close $log
puts "$round: [llength $ends] ends under $setup_target ps at SS, $swaps swaps, [llength $short] still short"
dict set figures edits_ends [llength $ends]
dict set figures edits_swaps $swaps
dict set figures edits_short [llength $short]

# legalization and routing of what changed
place_changed $cells_before
check_placement -verbose
set changes [changed_cells $cells_before]
set dropped [drop_touched_wires $cells_before $changes]
global_route -end_incremental
detailed_route -output_drc $build/${round}.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
set violations [router_violations $build/${round}.drc.rpt]
if {$violations > 0} {
    error "$round: $violations router violations left, see $build/${round}.drc.rpt"
}
set renamed [refill $fill_cells $fill_before ${round}_fill_]
check_placement -verbose

if {[clock_signature] ne $clocks_before} {
    error "$round: the edits changed the clock tree"
}
dict for {kind names} $changes {
    dict set figures cells_$kind [llength $names]
}
dict set figures nets_routed_again $dropped
dict set figures fill_renamed $renamed
dict set figures router_violations $violations

write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
read_spef $build/$design.spef
set figures [dict merge $figures [slack_figures after $corner]]
write_figure_file $build/${round}.figures $figures
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/after.setup_SS.rpt
