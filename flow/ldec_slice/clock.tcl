# ldec_slice clock tree, then repair at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/session.tcl
source $::env(LDEC_LAYOUT_HOOKS)

open_corners place
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The SRAM clock pins stay on the tree, where the builder balances them
# with the flops. Taken off before the tree and hung on the register tree
# after it, an SRAM came up to 50 ps after the latest flop (on a buffer of
# its own below a leaf's parent), or its buffers slowed the flops of their
# branch by 45 ps (one level higher).
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew

# port budgets against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
write_figures tree {}
report_corners tree

repair_timing -setup -setup_margin $setup_repair_margin

# The kit's delay cells, which the platform bars with the other *xp*
# cells, take far fewer hold cells than buffers.
unset_dont_use $hold_cells
repair_hold $hold_repair_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
report_corners cts
