# ----------------------------------------------------------------------------
# constraints_built.tcl  slice constraints on a routed database
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, and the register
# nearest it is picked when the SDC is read. The flow's SDC holds the pick
# made after the tree on placement parasitics (u_write.mem_data[490]), while
# sign-off picks on its own extraction of the routed slice
# (u_write.mem_data[64], 288.1 ps at SS). In slice_eco_3d that moved the
# inputs' arrival so that in_valid missed two FIFO entry clock gates by
# 11.3 ps in sign-off where the flow read +9.04 ps. The ECO stage therefore
# reads the SDC again on the extracted parasitics, with the additions that
# cts_post.tcl makes after the tree; the same lines stand there, for the
# flow's stages up to route.

# Latest arrival of the rising clock at a pin, in ps
proc slice_built_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop} [$path tag]]} {
      set found [expr {max($found, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $found
}

set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
utl::report "Constraints: port reference [array get ::clock_arrival::chosen]"

# The SRAMs' typical-only hold checks keep their 10 ps of extra uncertainty.
set srams [get_cells -filter "ref_name =~ fakeram7_*"]
set_clock_uncertainty -hold 18 [get_pins -of_objects $srams -filter "name == clk"]

# A second minimum input delay against the register with the earliest clock,
# so that hold repair on port paths does not rest on the register picked.
set earliest ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set arrival [slice_built_arrival $pin]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin]
  }
}
set ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend ports $port
  }
}
set_input_delay -min 0 -clock core_clk -reference_pin [lindex $earliest 1] -add_delay $ports
utl::report [format "Constraints: earliest register clock %s, %.1f ps" \
  [get_full_name [lindex $earliest 1]] [lindex $earliest 0]]

# scan_en stays free for hold repair; its setup is no requirement here.
set_false_path -setup -from [get_ports scan_en]
