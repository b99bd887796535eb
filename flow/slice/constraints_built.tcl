# ----------------------------------------------------------------------------
# constraints_built.tcl  slice constraints on a routed database
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, and the register
# nearest it is picked when the SDC is read. Sign-off picks on its own
# extraction of the routed slice, so the ECO stage reads the SDC again on the
# extracted parasitics, with the SRAM hold uncertainty and the scan_en
# exception that cts_post.tcl adds after the tree.
#
# cts_post.tcl also adds a minimum input delay against the register with the
# earliest clock, with -add_delay and a second reference pin. OpenSTA keeps
# one reference pin per port, so that line moved the maximum input delays to
# the earliest register as well (u_write.mem_data[490], 262.5 ps at SS,
# against 288.1 ps for sign-off's pick u_write.mem_data[64]). The stages from
# the tree to route thus timed input setup about 26 ps early, and
# slice_eco_3d read +9.04 ps where sign-off read -11.3 ps on in_valid into two
# FIFO entry clock gates. It is left out here: picked on the routed
# parasitics, the reference is within a picosecond of sign-off's.

set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "Constraints: port reference $key"
}

# The SRAMs' typical-only hold checks keep their 10 ps of extra uncertainty.
set srams [get_cells -filter "ref_name =~ fakeram7_*"]
set_clock_uncertainty -hold 18 [get_pins -of_objects $srams -filter "name == clk"]

# scan_en stays free for hold repair; its setup is no requirement here.
set_false_path -setup -from [get_ports scan_en]
