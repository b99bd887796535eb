# ----------------------------------------------------------------------------
# scan_stitch.tcl  four scan chains stitched by placed location
# ----------------------------------------------------------------------------

# Runs after global placement. The flops of one clock branch (core_clk or one
# clock gate's output) are read in a single sweep across the slice, and the
# branches follow each other, so that the stitched order changes branch only
# once for each branch. That order is cut into four chains of equal length,
# and a lockup latch sits at each change of branch.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [[$inst findITerm CLK] getNet]]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 905 "Only [llength $flops] scan flops to stitch."
}

# ============================================================================
# Chain order
# ============================================================================

# Flops of one branch, read in horizontal bands that alternate direction. The
# band height balances the hop along a band against the hop across it.
proc scan_bands {entries upward row_height} {
  if {![llength $entries]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band   [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $entries]))}]

  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int(([lindex $entry 1] - $bottom) / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set row_height [expr {round(0.27 * $dbu)}]
set branches {}
foreach entry [lsort -integer -index 0 $flops] {
  dict lappend branches [[lindex $entry 3] getName] $entry
}

# Branches by name, sweeping north and south in turn, so that each starts
# at the edge where the one before it ended
set sequence {}
set upward 1
foreach name [lsort [dict keys $branches]] {
  foreach entry [scan_bands [dict get $branches $name] $upward $row_height] {
    lappend sequence [lindex $entry 2]
  }
  set upward [expr {!$upward}]
}

set count [llength $sequence]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend orders [lrange $sequence [expr {$chain * $count / $chains}] \
                    [expr {($chain + 1) * $count / $chains - 1}]]
}

# ============================================================================
# Port ends
# ============================================================================

# Net that a scan input drives: the output of its port buffer if it has one
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Input pin that feeds a scan output: its port buffer's input, or a new buffer.
# The RTL ties scan_out low, and the tie cell is removed once it drives nothing.
proc scan_output_pin {block port} {
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set pin [$driver findITerm A]
  } else {
    if {$driver ne ""} {
      [$driver findITerm [expr {[string match TIEHI* [[$driver getMaster] getName]] ? "H" : "L"}]] disconnect
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {\W} $port _]"]
    [$buffer findITerm Y] connect $net
    set pin [$buffer findITerm A]
  }

  set tie_net [$pin getNet]
  $pin disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  return $pin
}

# ============================================================================
# Stitch
# ============================================================================

# A lockup latch is open while its clock is low, so the flop after a branch
# change takes the bit half a period after the flop before it launched it.
# Without it, the skew between two branches' insertion delays eats the hold
# margin of the shift path. The latch stands on the launching flop's branch.
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  set previous_flop ""
  set chain_lockups 0
  foreach flop $order {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_flop ne "" && $clock ne $previous_clock} {
      regexp {_ASAP7_75t_(\w+)$} [[$previous_flop getMaster] getName] -> vt
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] \
                   "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      utl::report "Scan chain $chain: lockup latch [$latch getName] from [$previous_clock getName] to [$clock getName]"
      incr chain_lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
    set previous_flop  $flop
    set previous_clock $clock
  }
  set pin [scan_output_pin $block "scan_out\[$chain\]"]
  $pin connect $previous

  # a new port buffer starts at the last flop and is legalized with the rest
  set buffer [$pin getInst]
  if {![$buffer isPlaced]} {
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::report "Scan chain $chain: [llength $order] flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
utl::report "Scan chains: $lockups lockup latches"

# Global placement's buffers, the new port buffers and the latches join the
# supplies.
global_connect
