# Layout steps that take the layout tool's own commands and options

# The tree builder spends skew on timing unless a limit bounds it.
proc build_clock_tree {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet it narrowly, which cost 1,918 cells for 175 ends.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair on extracted wires, routing and extracting again after each round.
proc repair_extracted {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -hold_args [list -hold_missed_only] \
        -route_args [list -output_drc $drc_report]
}
