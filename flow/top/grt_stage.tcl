# ----------------------------------------------------------------------------
# grt_stage.tcl  global route stage without the incremental steps
# ----------------------------------------------------------------------------

# The stock stage routes the nets that power recovery touched in an
# incremental pass, which stops on any overflow left (GRT-0116) even with
# congestion allowed. The top keeps its overflow for detailed route, so the
# stage is run here without that pass.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(TOP_FLOW_DIR)/grt_pre.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
