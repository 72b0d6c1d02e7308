# ldec_top ECO round 2 at 800 MHz: hold margin at FF on the input-port
# registers

source $::env(LDEC_ROOT)/flow/ldec_top/setup.tcl
source $root/eco/lib.tcl

set round eco2
set eco_sdc $root/constraints/ldec_top.func_800.sdc

# The round runs at FF alone, since it reads hold there: with SS loaded as
# well, the divided clock would take the slow latency up to the divider at
# FF too, and the axil_clk ends would read a false hold.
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
report_checks -path_delay min -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/before.hold_${corner}.rpt

# Flat timing of both levels (make measure-eco800, clean rebuild 2) reads
# the thinnest hold of the design, +3.6 ps at FF, from s_hyp_data[195]
# through its port buffer into u_hyp_route.port_data[195], and the next
# top end, u_ref_route.port_data[103], at +6.3 ps. The top alone reads
# the same path at +21.9 ps. The cause is the port budget's reference: a
# minimum input delay of 0 counts from the mean clock arrival at the port
# registers, which flat timing takes over the slices' port registers as
# well, and these fall about 18 ps earlier than the top's own, whose
# branch under clock_flops_* arrives late. Every input-port end under
# hold_target at FF in the top alone therefore gets one delay cell in
# front of its pin, about 12 ps at FF: ends left alone keep about 11 ps
# in flat timing, and mended ones about 15, above the 6 ps that the
# slice keeps for the same difference. The cell costs about 30 ps of
# setup at SS, and these port paths keep about 390 ps there (the top's
# func reports at 800 MHz), so an end is mended only with at least
# setup_reserve of setup slack at FF, the corner that this session reads.
set hold_target 30.0
set hold_cell HB1xp67_ASAP7_75t_R
set setup_reserve 200.0

set clocks_before [clock_signature]
set cells_before [snapshot_cells]
set fill_before [snapshot_fill]
remove_fillers
global_route -start_incremental

set ends [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_target]
set mended 0
set skipped {}
set log [open $build/${round}.edits w]
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set start [get_full_name [get_property $end startpoint]]
    set hold [get_property $end slack]
    set setup [get_property $pin slack_max]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set net [[$inst findITerm [get_name $pin]] getNet]
    if {$setup < $setup_reserve || [$net isDoNotTouch]} {
        lappend skipped $name
        puts $log "skip $start $name hold [format %.1f $hold] setup_FF [format %.1f $setup] kept_net [$net isDoNotTouch]"
        continue
    }
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -buffer_name ${round}_hold -net_name ${round}_hold_net]
    incr mended
    puts $log "hold $start $name [get_name $cell] hold [format %.1f $hold] setup_FF [format %.1f $setup]"
}
close $log
puts "$round: [llength $ends] input-port ends under $hold_target ps at $corner, $mended mended, [llength $skipped] left"
if {[llength $ends] == 0} {
    error "$round: no input-port end under $hold_target ps at $corner, which the flat figures contradict"
}
dict set figures edits_ends [llength $ends]
dict set figures edits_port_register $mended
dict set figures edits_skipped [llength $skipped]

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
report_checks -path_delay min -group_path_count 20 -fields {capacitance slew fanout} -digits 1 \
    > $build/after.hold_${corner}.rpt
