# ----------------------------------------------------------------------------
# macros.tcl  data and metadata macro placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Data macros
# ============================================================================

# Two rows of four under the north edge. Each row holds two mirrored pairs,
# and each pair faces a channel with its pin edges. The kit puts the pins on
# the left edge, so the west macro of a pair is MY. Half A of every bank sits
# at the west channel, half B at the east one. Banks 0 and 1 take the north
# row, and the even bank of a row is the outer macro.
set channel $::env(SLICE_CHANNEL)

# The rows stand two M4 pitches apart. Stacked flush, the lowest pin of a
# north macro (rd_out[0], 48 nm above its edge) lay within the 72 nm that M4
# wants from the wide obstruction of the macro below, which the router
# cannot repair. Two pitches keep the pins on their tracks.
set row_gap 0.096
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_half_([ab])\.} $name -> bank half]} {
    utl::error FLW 901 "Data macro $name does not name its bank and half."
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  set y [expr {$core_uy - (1 + $bank / 2) * $height - ($bank / 2) * $row_gap}]
  set outer [expr {$bank % 2 == 0}]
  if {$half eq "a"} {
    set x [expr {$outer ? $core_lx : $core_lx + $width + $channel}]
    set orientation [expr {$outer ? "MY" : "R0"}]
  } else {
    set x [expr {$outer ? $core_ux - $width : $core_ux - 2 * $width - $channel}]
    set orientation [expr {$outer ? "R0" : "MY"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ============================================================================
# Metadata macro
# ============================================================================

# Flush with the east edge under the data rows, a row gap below them, pins
# facing the logic band.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_256x32"} {
    continue
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set data_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
  set x [expr {$core_ux - $width}]
  set y [expr {$core_uy - 2 * $data_height - 2 * $row_gap - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
