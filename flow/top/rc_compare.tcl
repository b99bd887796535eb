# ----------------------------------------------------------------------------
# rc_compare.tcl  global-route estimate against extraction on the routed top
# ----------------------------------------------------------------------------

# Reads the routed top of the flow (its final report's database and SPEF)
# twice over: once with the parasitics that global route estimates from the
# guides, and once with the extracted ones. Writes
#   RC_COMPARE_NETS      wire R and C of every signal and clock net under
#                        both, with the net's guide length per layer (the
#                        CSV of ORFS's write_net_rc helpers, which
#                        rc_fit.py reads)
#   RC_COMPARE_TIMING    setup and hold slack of every register input and
#                        output port, and the slew of every cell pin, under
#                        each (lines "E mode pin setup hold", "S mode pin
#                        slew")
# Timing reads the SDC as sign-off and the ECO stage read it, so the port
# budgets count from the reference register picked under each.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/layer_rc.tcl
source $::env(UTILS_DIR)/write_net_rc.tcl
source $::env(TOP_FLOW_DIR)/grt_pre.tcl

proc rc_compare_timing {stream mode} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  utl::report "RC compare $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::report [format "RC compare %s: %d slew and %d capacitance violations, %d setup and %d hold endpoints" \
    $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  set ends [concat [get_pins -of_objects [all_registers] -filter "direction == input"] \
              [get_ports -filter "direction == output"]]
  foreach pin $ends {
    puts $stream "E $mode [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  foreach pin [get_pins -hierarchical *] {
    puts $stream "S $mode [get_full_name $pin] [get_property $pin slew_max]"
  }
}

set timing [open $::env(RC_COMPARE_TIMING) w]

estimate_parasitics -global_routing
record_wire_rc grt
rc_compare_timing $timing grt

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
record_wire_rc rcx
rc_compare_timing $timing rcx
close $timing

write_rc_csv $::env(RC_COMPARE_NETS)
utl::report "RC compare: wrote $::env(RC_COMPARE_NETS) and $::env(RC_COMPARE_TIMING)"
