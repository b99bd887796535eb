# ----------------------------------------------------------------------------
# cts_post.tcl  propagated constraints and repair after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read once more.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Hold is not repaired here. On this tree the gated branches and the delay
# chains that hold the registers behind the slices part by about 100 ps at
# FF, and hold repair ran out of buffers (RSZ-0060 at 11,520).
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
