# ----------------------------------------------------------------------------
# picture.tcl  boxes of a slice database, for picture.py
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

proc picture_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

picture_box $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $name] || [string match ICG* $name]} {
    set kind flop
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind logic
  }
  picture_box $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      picture_box $out pin $box $dbu
    }
  }
}
close $out
