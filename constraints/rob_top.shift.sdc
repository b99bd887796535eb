# ----------------------------------------------------------------------------
# rob_top.shift.sdc  scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------------

set shift_period 10000
set port_delay   [expr {0.5 * $shift_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% wherever a flat run
# reads them through the slices' netlists
foreach master {fakeram7_64x256 fakeram7_256x32} {
    set sram [get_lib_cells -quiet */$master]
    if {[llength $sram]} {
        set_timing_derate -early 0.90 -cell_delay $sram
        set_timing_derate -late  1.10 -cell_delay $sram
    }
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk: ingress, host, reset and scan
# ----------------------------------------------------------------------------

set core_inputs [get_ports {mc_valid mc_data[*] mc_hdr[*] rp_valid rp_beat rp_data[*] rp_hdr[*] host_ready core_rst_n scan_en}]
set core_outputs [get_ports {mc_ready rp_ready host_valid host_data[*] host_addr[*] host_meta[*]}]

# Chain 32 runs on ring_clk, every other chain on core_clk
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend core_inputs  [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_edge -max $port_delay $core_inputs
set_input_delay  {*}$core_edge -min 0           $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0           $core_outputs

# ----------------------------------------------------------------------------
# ring_clk: register ring and its scan chain
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] scan_in[32]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*] scan_out[32]}]

set_input_delay  {*}$ring_edge -max $port_delay $ring_inputs
set_input_delay  {*}$ring_edge -min 0           $ring_inputs
set_output_delay {*}$ring_edge -max $port_delay $ring_outputs
set_output_delay {*}$ring_edge -min 0           $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift. Each crossing keeps the functional
# bound of one core period (909 ps), because the held bus must settle before
# the synchronized handshake edge at the functional clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bounded as above, for acknowledge, response and reset state into ring_clk
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_en also switches chain 32 on ring_clk. It settles before a shift
# starts and holds through it, so into ring_clk it is bounded by one shift
# period instead of the functional crossing's.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
