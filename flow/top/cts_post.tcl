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

# Setup first, then hold. Most hold misses left on this tree are the
# ingress inputs, whose minimum input delay of 0 counts from the mean
# arrival, so every input bit needs a delay of its own (run top_tree_1).
# The HB delay cells, which the platform's *xp* pattern bars, are freed for
# hold repair alone, and the buffer limit is raised as for the builder's
# own tree, which needed 8,732 (run top_route_2).
# The pins of the north and south edges stand over the channels, where no
# cell can be placed, and the placement estimate gives their runs of about
# 200 um along a channel some 500 ps (run top_grt_2). Routed on M5 and M7
# they take about 100 ps, so setup repair here leaves them to global route
# and sign-off, and the exceptions are taken out again before the SDC is
# written.
set edge_inputs  [get_ports {scan_in[*] core_rst_n}]
set edge_outputs [get_ports {scan_out[*]}]
set_false_path -setup -from $edge_inputs
set_false_path -setup -to $edge_outputs

repair_timing_helper -setup

unset_path_exceptions -setup -from $edge_inputs
unset_path_exceptions -setup -to $edge_outputs

set hold_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[llength $hold_cells] == 0} {
    utl::error FLW 910 "no HB delay cells loaded for hold repair"
}
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 80
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
