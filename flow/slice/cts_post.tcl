# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clocks, propagated constraints and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set root  [[$block findBTerm core_clk] getNet]

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Net at the head of the buffers that drive a net
proc slice_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Leaves of the ungated branch: buffered nets that clock flops, with the
# location of the buffer that drives each
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]] || $net eq $root || [slice_clock_source $net] ne $root} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {![dict size $leaves]} {
  utl::error FLW 910 "No buffered leaf of core_clk to hang the SRAM clocks on."
}

# Latest arrival of the rising clock at a pin, slow corner, in ps
proc slice_clock_arrival {pin} {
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

# Each SRAM is fed from a net of the register tree above the leaf buffer
# nearest its clock pin, through a repeater halfway along the wire and a
# buffer beside the pin. The tap is the level, of the first four above that
# leaf, that clocks the SRAM nearest the registers' mean. Hung on the leaf
# with a buffer beside the pin, the SRAMs were clocked 50 ps after the
# registers, because 40 to 120 um of unbuffered wire led to them. Hung on
# the leaf's input net without a buffer, four pins and their wire slowed
# that net by up to 300 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach pin $flops {
  set sum [expr {$sum + [slice_clock_arrival $pin]}]
}
set target [expr {$sum / [llength $flops]}]

set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] {
  dict set sram_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# Net that drives a buffer, and the buffer that drives that net
proc slice_clock_parent {buffer} {
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [list $net [$iterm getInst]]
    }
  }
  return [list $net ""]
}

set dbu    [$block getDbUnitsPerMicron]
set local  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set middle [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set srams  {}
set count  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf_buffer]
    }
  }

  # taps: nets of the first four levels above the leaf, with their drivers
  set taps {}
  set buffer [lindex $best 1]
  while {$buffer ne "" && [llength $taps] < 4} {
    lassign [slice_clock_parent $buffer] net buffer
    lappend taps [list $net $buffer]
  }

  set near  [odb::dbInst_create $block $local "sram_clock_buffer_$count"]
  set far   [odb::dbInst_create $block $middle "sram_clock_repeater_$count"]
  set last  [odb::dbNet_create $block "sram_clock_$count"]
  set run   [odb::dbNet_create $block "sram_clock_run_$count"]
  foreach net [list $last $run] {
    $net setSigType CLOCK
  }
  [$near findITerm Y] connect $last
  $pin connect $last
  [$far findITerm Y] connect $run
  [$near findITerm A] connect $run
  set side [expr {[$box xMin] > [[$inst getBBox] xMin] ? 1 : -1}]
  $near setLocation [expr {$x + $side * round(2.0 * $dbu)}] $y
  $near setPlacementStatus PLACED
  lappend srams [list $inst $near $far $taps $x $y]
  incr count
}

# Each repeater stands halfway between its tap's driver and the SRAM pin.
proc slice_sram_tap {entry level} {
  lassign $entry inst near far taps x y
  lassign [lindex $taps [expr {min($level, [llength $taps]) - 1}]] net driver
  set input [$far findITerm A]
  $input disconnect
  $input connect $net
  if {$driver ne ""} {
    lassign [$driver getLocation] tap_x tap_y
  } else {
    lassign [list $x $y] tap_x tap_y
  }
  $far setLocation [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
  $far setPlacementStatus PLACED
  return $net
}

set arrivals {}
for {set level 1} {$level <= 4} {incr level} {
  foreach entry $srams {
    slice_sram_tap $entry $level
  }
  estimate_parasitics -placement
  foreach entry $srams {
    set name [[lindex $entry 0] getName]
    dict lappend arrivals $name [slice_clock_arrival [dict get $sram_pins $name]]
  }
}

foreach entry $srams {
  set name [[lindex $entry 0] getName]
  set best 1
  set times [dict get $arrivals $name]
  for {set level 2} {$level <= 4} {incr level} {
    if {abs([lindex $times $level-1] - $target) < abs([lindex $times $best-1] - $target)} {
      set best $level
    }
  }
  set net [slice_sram_tap $entry $best]
  utl::report [format "SRAM clock: %s from %s, %d levels above its leaf, %.1f ps (registers %.1f ps; levels 1 to 4: %s)" \
                 $name [$net getName] $best [lindex $times $best-1] $target \
                 [join [lmap time $times {format %.0f $time}] " "]]
}
estimate_parasitics -placement
global_connect

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read once more.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# The SRAMs want 50 ps of hold on every input, on a typical view only. Their
# checks get 10 ps more hold uncertainty than the registers' in the flow, so
# that routing and flat timing at the top do not eat the margin.
set srams [get_cells -filter "ref_name =~ fakeram7_*"]
set_clock_uncertainty -hold 18 [get_pins -of_objects $srams -filter "name == clk"]

# Sign-off times the ports against the register nearest the mean latency in
# its own extraction, which was a line register 30 ps ahead of the FIFO
# entries, and in_data missed hold by 4.6 ps where the flow had 10 ps left
# (run slice_signoff_1).
# The flow adds a second minimum input delay against the register with the
# earliest clock, so that hold repair on port paths does not rest on which
# register sign-off picks.
set earliest ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set arrival [slice_clock_arrival $pin]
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

# The flow leaves scan_en free so that hold repair sees the shift paths.
# Sign-off holds it low in func and times it at 10 ns in shift, so its setup
# against this period is no requirement. The exception stays in the flow.
set_false_path -setup -from [get_ports scan_en]

# ============================================================================
# Repair and legalization
# ============================================================================

# The swap made every flop an SDFHx1, and SDF* stays barred so that
# synthesis maps no scan flop. Repair may size flops up from here on.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
