# ----------------------------------------------------------------------------
# bad_floorplan.tcl  spoils a placed slice for the floorplan check's negative test
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# data macro of bank 0, half A, turned so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[string match {*g_bank*0*u_half_a*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# in_valid moved to the north edge
set box [[lindex [[$block findBTerm in_valid] getBPins] 0] getBoxes]
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set width [expr {[[lindex $box 0] xMax] - [[lindex $box 0] xMin]}]
set die_top [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm in_valid]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 80000 [expr {$die_top - 240}] \
  [expr {80000 + $width}] $die_top
$pin setPlacementStatus "FIRM"

# first lockup latch bypassed, so that its chain changes branch without one
set latch [$block findInst scan_lockup_1_0]
set input  [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch

write_db $::env(BAD_OUT)
