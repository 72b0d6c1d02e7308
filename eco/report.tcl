# Timing of an ECO database in one mode at one corner, in a session of its
# own, as sign-off times it

source $::env(ECO_SETUP)
source $root/eco/lib.tcl

set mode $::env(ECO_MODE)
set stem $build/${mode}_$corner

define_corners $corner
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $corner_libs [slvt_libraries $corner]] {
    read_liberty $lib
}
read_db $::env(ECO_DB)
read_slvt_lef
apply_wire_rc
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set figures [slack_figures ${mode} $corner]
set late [worst_slack -max]
set early [worst_slack -min]
if {$late eq "" || $early eq ""} {
    error "report: no timed path in $mode at $corner"
}
write_figure_file $stem.figures $figures

report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $stem.hold.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $stem.setup_ends.rpt
report_checks -path_delay min -group_path_count 500 -format end -digits 1 > $stem.hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
check_setup -verbose > $stem.check_setup.rpt
report_clock_latency -digits 1 > $stem.clock.rpt
