# ----------------------------------------------------------------------------
# scan_stitch.tcl  four scan chains stitched by placed location
# ----------------------------------------------------------------------------

# Runs after global placement. The flops are cut into four upright strips of
# equal count, west to east, one chain each. A chain climbs the west half of
# its strip and comes back down the east half, so it starts and ends near the
# south edge where scan_in and scan_out stand.

set block [ord::get_db_block]
set db    [ord::get_db]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 905 "Only [llength $flops] scan flops to stitch."
}

# ============================================================================
# Chain order
# ============================================================================

set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 2]
  }
  lappend orders $order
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set pin [scan_output_pin $block "scan_out\[$chain\]"]
  $pin connect $previous

  # a new port buffer starts at the last flop and is legalized with the rest
  set buffer [$pin getInst]
  if {![$buffer isPlaced]} {
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::report "Scan chain $chain: [llength $order] flops"
}

# Global placement's buffers and the new port buffers join the supplies.
global_connect
