# ----------------------------------------------------------------------------
# rob_top.func.sdc  functional mode constraints, ps and fF
# ----------------------------------------------------------------------------

set core_period 909
set ring_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# Scan shift is off in this mode, so the scan enable is held low. The layout
# flow sets ROB_SCAN_EN_FREE and leaves it free, so that the enable net gets
# buffered and hold repair covers the shift paths into the scan inputs.
if {![info exists ::env(ROB_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Flow only: the enable switches at the 10 ns shift clock, so setup from
    # it is left to the shift mode. Its hold stays timed here.
    set_false_path -setup -from [get_ports scan_en]
}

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
# core_clk: multicast ingress
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 410 [get_ports {mc_valid mc_data[*] mc_hdr[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {mc_valid mc_data[*] mc_hdr[*]}]
set_output_delay {*}$core_edge -max 410 [get_ports mc_ready]
set_output_delay {*}$core_edge -min 0   [get_ports mc_ready]

# ----------------------------------------------------------------------------
# core_clk: repair ingress
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 455 [get_ports {rp_valid rp_beat rp_data[*] rp_hdr[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {rp_valid rp_beat rp_data[*] rp_hdr[*]}]
set_output_delay {*}$core_edge -max 455 [get_ports rp_ready]
set_output_delay {*}$core_edge -min 0   [get_ports rp_ready]

# ----------------------------------------------------------------------------
# core_clk: host write stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 365 [get_ports host_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports host_ready]
set_output_delay {*}$core_edge -max 365 [get_ports {host_valid host_data[*] host_addr[*] host_meta[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {host_valid host_data[*] host_addr[*] host_meta[*]}]

# ----------------------------------------------------------------------------
# core_clk: reset and scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 455 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports core_rst_n]

# Chain 32 runs on ring_clk, every other chain on core_clk
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay  {*}$core_edge -min 0                           $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0                           $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk: register ring and its scan chain
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring_edge -max 5000 [get_ports {ring_rst_n ring_in_valid ring_in_frame[*]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {ring_rst_n ring_in_valid ring_in_frame[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out_valid ring_out_frame[*]}]

set_input_delay  {*}$ring_edge -max [expr {0.2 * $ring_period}] [get_ports scan_in[32]]
set_input_delay  {*}$ring_edge -min 0                           [get_ports scan_in[32]]
set_output_delay {*}$ring_edge -max [expr {0.2 * $ring_period}] [get_ports scan_out[32]]
set_output_delay {*}$ring_edge -min 0                           [get_ports scan_out[32]]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Request, acknowledge and the reset state pass
# through two-flop synchronizers, and address, data and status are held
# stable while those handshake, so each path is bounded to one core period
# to keep the held bus settled before the synchronized edge that samples it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bounded as above, for acknowledge, response and reset state into ring_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
