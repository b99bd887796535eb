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

# Derived from the top floorplan: slices of 175 x 171 um in two rows of four
# (columns at x = 30, 215, 400, 585 um), a 60 um spine between the rows, the
# broadcast and credit logic in the west strip, the request, register bus and
# reset registers and the first merge register at the spine centre (x = 395),
# the second merge register at the east end (x = 775). Slice pins sit on the
# south edge: ingress at x = 32, control at 88, egress at 143 um.
# Repeated wire is taken at 0.75 ps/um (SS, M4 to M6), a register's clock to
# output at 50 ps and its setup at 15 ps. Each budget is the longest case.
#
#   interface    longest case          wire um   outside ps   budget ps
#   in_*         stage 1 to column 1       262    50+197+20         270
#   in_credit    column 3 to west          688       516+15         540
#   rel_request  column 0 to centre        308       231+15         250
#   rel_grant    register beside slice      30        50+23          80
#   eg_*         column 2 to east end      262    197+40+15         260
#   reg_* in     centre to column 0        308    50+231+20         310
#   reg_* out    column 0 to centre        308    231+50+15         300
#   core_rst_n   centre to column 0        308    50+231+40         330
#   scan_*       top pin to north row      508      182+381         570
set outside [at_mean_arrival core_clk]

# Ingress
set ingress [get_ports {in_valid in_hdr[*] in_data[*]}]
set_input_delay  {*}$outside -max 270 $ingress
set_input_delay  {*}$outside -min 0   $ingress
set_output_delay {*}$outside -max 540 [get_ports in_credit]
set_output_delay {*}$outside -min 0   [get_ports in_credit]

# Release
set_output_delay {*}$outside -max 250 [get_ports {rel_request[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rel_request[*]}]
set_input_delay  {*}$outside -max 80  [get_ports rel_grant]
set_input_delay  {*}$outside -min 0   [get_ports rel_grant]

# Egress
set egress [get_ports {eg_valid eg_data[*] eg_addr[*] eg_meta[*]}]
set_output_delay {*}$outside -max 260 $egress
set_output_delay {*}$outside -min 0   $egress

# Register bus
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay  {*}$outside -max 310 $register_in
set_input_delay  {*}$outside -min 0   $register_in
set_output_delay {*}$outside -max 300 $register_out
set_output_delay {*}$outside -min 0   $register_out

# Reset
set_input_delay  {*}$outside -max 330 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_rst_n]

# Scan
set_input_delay  {*}$outside -max 570 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
