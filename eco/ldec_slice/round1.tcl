# ldec_slice ECO round 1 at 800 MHz: hold margin at FF

source $::env(LDEC_ROOT)/flow/ldec_slice/setup.tcl
source $root/eco/lib.tcl

set round eco1
set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set eco_sdc $root/constraints/ldec_slice.func_800.sdc

# both corners, SLVT views included
define_corners {*}$repair_corners
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach corner $repair_corners {
    foreach lib [concat [corner_libraries $corner] [slvt_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
read_slvt_lef
apply_wire_rc
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# The start's own parasitics, then the 800 MHz constraints, so that the
# port budgets count from the mean arrival on extracted wires.
foreach corner $repair_corners {
    read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
read_sdc $eco_sdc

set figures {}
foreach corner $repair_corners {
    set figures [dict merge $figures [slack_figures before $corner]]
}
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/before.setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/before.hold_FF.rpt

# At 800 MHz the routed slice of the 52% outline still meets setup at SS
# (+55.5 ps), and every port path keeps over 200 ps. Hold at FF is the
# thin side: sign-off read 1.7 ps less hold than the flow on the previous
# outline, and hold inside the slice reads 4 to 6 ps less when the top is
# timed flat. Every end under hold_target at FF therefore gets one delay
# cell in front of its pin. The ends are of three kinds, each short for a
# reason of its own: scan links (a flop's output straight into the next
# flop's scan input), port registers (a minimum input delay of 0 against
# the spread of the tree) and SRAM inputs (typical views, derated 10%).
# The cell adds about 12 ps at FF and costs about 30 ps of setup at SS, so
# an end whose setup slack at SS is under setup_reserve is left alone.
set hold_target 8.0
set hold_cell HB1xp67_ASAP7_75t_R
set setup_reserve 100.0

set clocks_before [clock_signature]
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
remove_fillers
global_route -start_incremental

set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_target]
set kinds [dict create scan_link 0 port_register 0 sram_input 0 logic 0]
set skipped {}
set log [open $build/${round}.edits w]
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set hold [get_property $end slack]
    set setup [get_property $pin slack_max]
    set start [get_property $end startpoint]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        set kind sram_input
    } elseif {[get_name $pin] eq "SI"} {
        set kind scan_link
    } elseif {[get_property $start direction] eq "input"} {
        set kind port_register
    } else {
        set kind logic
    }
    if {$setup < $setup_reserve} {
        lappend skipped $name
        puts $log "skip $kind $name hold [format %.1f $hold] setup [format %.1f $setup]"
        continue
    }
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -buffer_name ${round}_hold -net_name ${round}_hold_net]
    dict incr kinds $kind
    puts $log "hold $kind $name [get_name $cell] hold [format %.1f $hold] setup [format %.1f $setup]"
}
close $log
puts "$round: [llength $ends] ends under $hold_target ps at FF, [llength $skipped] left for setup"
dict for {kind count} $kinds {
    dict set figures edits_$kind $count
}
dict set figures edits_skipped [llength $skipped]

# legalization and routing of what changed
place_changed $cells_before
check_placement -verbose
set changes [changed_cells $cells_before]
set dropped [drop_touched_wires $cells_before $changes]
global_route -end_incremental
detailed_route -output_drc $build/${round}.drc.rpt -verbose 1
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

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/$design.spef
}
foreach corner $repair_corners {
    set figures [dict merge $figures [slack_figures after $corner]]
}
write_figure_file $build/${round}.figures $figures
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/after.setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/after.hold_FF.rpt
