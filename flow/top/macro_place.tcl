# ----------------------------------------------------------------------------
# macro_place.tcl  slice rows along the spine, channel blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slices by index, from the last number in the instance name
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_slice"} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] carries no index"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "expected slices 0 to 7, found [lsort [dict keys $slices]]"
}

# ----------------------------------------------------------------------------
# Slice positions
# ----------------------------------------------------------------------------

# North row R0 and south row MX, so every slice's port edge faces the spine
set positions [exec python3 $::env(TOP_FLOW_DIR)/outline.py $::env(TOP_SLICE_LEF) slices]
foreach {index x y orient} $positions {
    set inst [dict get $slices $index]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "slice %d  %-24s %9.3f %9.3f  %s" $index [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The channels between slices are kept for routing. Their rows would be too
# short for taps, so no cell is placed there.
for {set west 0} {$west < 3} {incr west} {
    foreach row {0 4} {
        set left  [[dict get $slices [expr {$row + $west}]] getBBox]
        set right [[dict get $slices [expr {$row + $west + 1}]] getBBox]
        odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    }
}
