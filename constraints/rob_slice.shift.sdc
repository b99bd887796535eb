# ----------------------------------------------------------------------------
# rob_slice.shift.sdc  slice constraints, scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# scan_en is left free, as at the top. A clock gate whose SE is held at 1
# passes no clock edge in the timer, so case analysis on scan_en would leave
# the registers behind the slice's nine clock gates untimed in this mode.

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

# Every port gets half of the 10 ns shift period.
set outside [at_mean_arrival core_clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
