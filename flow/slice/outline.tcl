# ----------------------------------------------------------------------------
# outline.tcl  slice core outline from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Area to be placed
# ============================================================================

# Flops are counted at the area of their scan twin, which replaces them after
# floorplan, and logic gets an allowance for repair and the clock tree.
set repair_growth 1.10
set macro_area    0.0
set cell_area     0.0
set flops         0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$macro_area + $repair_growth * $cell_area}]

# ============================================================================
# Outline
# ============================================================================

# The width holds four macros and two channels. The height is rounded to a
# row count of 8n + 4, which puts the north core edge on the M4 track grid,
# so the flush macro rows keep their pins on track.
set row_height 0.27
set width      $::env(SLICE_CORE_WIDTH)
set margin     $::env(SLICE_DIE_MARGIN)
set height     [expr {$placed_area / ($::env(SLICE_UTILIZATION) / 100.0) / $width}]
set rows       [expr {int(ceil($height / $row_height))}]
set rows       [expr {$rows + (12 - $rows % 8) % 8}]
set height     [expr {$rows * $row_height}]

set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                        [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

utl::report [format "Slice outline: macros %.0f um2, cells %.0f um2 (%d flops at scan area),\
 core %.3f x %.3f um, %.1f%% with %.0f%% repair allowance" \
  $macro_area $cell_area $flops $width $height \
  [expr {100.0 * $placed_area / ($width * $height)}] [expr {100 * ($repair_growth - 1)}]]
