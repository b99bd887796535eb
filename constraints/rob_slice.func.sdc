# ----------------------------------------------------------------------------
# rob_slice.func.sdc  slice constraints, functional mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Mode
# ============================================================================

# scan_en is held low in functional mode. The layout flow sets
# ROB_SCAN_EN_FREE and leaves it free, so that hold repair also covers the
# shift paths into the scan inputs of the flops.
if {![info exists ::env(ROB_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without a driving cell (ROB_NO_DRIVER), because
# write_timing_model would count it into every arc of the clock port.
if {![info exists ::env(ROB_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Each budget is the delay outside the slice on the longest of the eight slice
# placements of the routed top (run top_route_2). It is the distance from the
# slice pin to the top register at the other end, taken as repeated wire at
# 0.75 ps/um (SS, M4 to M6), plus a top register's clock to output of 50 ps,
# its setup of 15 ps and the top's logic at the end of the wire. rel_grant
# comes from a grant register beside the slice, and rel_request ends in the
# arbiter's eligibility compare. The request leaves the slice from its
# register, so its budget takes the 449 ps that the placed top used outside
# the slice, where its cells were left small.
#
#   interface    longest case            wire um   outside ps    budget ps
#   in_*         stage 2 to slice 7          375   50+281+20           350
#   in_credit    slice 7 to credit count     636   477+60+15           560
#   rel_request  slice 4 to eligibility      283   212+150+15          450
#   rel_grant    register beside slice        20   50+15+15             80
#   eg_*         slice 4 to centre merge     253   190+40+15           250
#   reg_* in     endpoint to slice 3         271   50+203+20           280
#   reg_* out    slice 7 to endpoint         430   323+50+15           390
#   core_rst_n   reset stage 1 to slice 7    414   50+311+40           400
#   scan_*       top pin to slice 3          530   182+398             580
set outside [at_mean_arrival core_clk]

# Ingress
set ingress [get_ports {in_valid in_hdr[*] in_data[*]}]
set_input_delay  {*}$outside -max 350 $ingress
set_input_delay  {*}$outside -min 0   $ingress
set_output_delay {*}$outside -max 560 [get_ports in_credit]
set_output_delay {*}$outside -min 0   [get_ports in_credit]

# Release
set_output_delay {*}$outside -max 450 [get_ports {rel_request[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rel_request[*]}]
set_input_delay  {*}$outside -max 80  [get_ports rel_grant]
set_input_delay  {*}$outside -min 0   [get_ports rel_grant]

# Egress
set egress [get_ports {eg_valid eg_data[*] eg_addr[*] eg_meta[*]}]
set_output_delay {*}$outside -max 250 $egress
set_output_delay {*}$outside -min 0   $egress

# Register bus
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay  {*}$outside -max 280 $register_in
set_input_delay  {*}$outside -min 0   $register_in
set_output_delay {*}$outside -max 390 $register_out
set_output_delay {*}$outside -min 0   $register_out

# Reset
set_input_delay  {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_rst_n]

# Scan
set_input_delay  {*}$outside -max 580 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 580 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
