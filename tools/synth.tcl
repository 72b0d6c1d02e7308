# gatesyn script for one block; tools/tools.mk gives the environment

# The block's setup gives the corner's libraries, the barred cells, the
# constraints and the thread count, as for layout.
source $::env(SYNTH_SETUP)
set out $::env(SYNTH_OUT)

# libraries, standard cells first for the ps and fF units
foreach lib $corner_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Registers keep their names, polarity and count, so that the sign-off rtl
# check and the equivalence checker can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates come only from the RTL's wrapper, whose test enable the
# shift mode forces open; gating is not inferred, since an inferred gate
# would have its test enable tied low and stop the clock in scan shift.

# A hardened block that the setup lists stays an instance, timed by its
# Liberty view where the setup reads one.
set boxes {}
if {[info exists synth_blackboxes]} {
    foreach box $synth_blackboxes {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $design {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design $design
read_sdc -read_dir /opt/signoff $func_sdc

# A block's setup may aim synthesis inside its signed-off clocks.
if {[info exists synth_setup_uncertainty]} {
    dict for {clock uncertainty} $synth_setup_uncertainty {
        set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    }
}

synthesize -stages $out/stages

write_netlist $out/$design.v

# reports
report_results
report_cell_usage
report_design_area
report_checks -path_count 20 -group_path_count 20 -digits 1
report_checks -unconstrained -path_count 1
report_wns -digits 1
report_tns -digits 1
