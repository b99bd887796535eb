# ----------------------------------------------------------------------------
# into_spine.tcl  cells over the slice rows moved to the spine
# ----------------------------------------------------------------------------

# Repair buffers the ring and scan port nets from their pins, which stand
# over the slices, where no row exists. Each such cell moves straight to the
# spine edge of its row, and the legalizer then finds it a site nearby.

set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_slice"} continue
    set box [$inst getBBox]
    set key [$box yMin]
    if {![dict exists $rows $key]} {
        dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $rows $key] x_min y_min x_max y_max
    dict set rows $key [list [expr {min($x_min, [$box xMin])}] $y_min [expr {max($x_max, [$box xMax])}] $y_max]
}
lassign [lsort -integer [dict keys $rows]] south north
set south_row [dict get $rows $south]
set north_row [dict get $rows $north]
set spine_low  [lindex $south_row 3]
set spine_high [lindex $north_row 1]

set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box [list $south_row $north_row] {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            set height [[$inst getMaster] getHeight]
            set y [expr {$y_min == $spine_high ? $spine_high - $height : $spine_low}]
            $inst setLocation $x $y
            incr moved
        }
    }
}
utl::report "Moved $moved cells from over the slice rows to the spine"

# A cell on the net of a north or south pin over a channel goes to the
# spine at the mouth of that channel. Over the slices no horizontal layer is
# free, so from the far end of a strip such a net cannot reach its channel
# (run top_grt_2 had 7,207 overflow tiles over the slices from ring and scan
# port buffers placed at the north end of the west strip).
set die_box [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set north [expr {$pin_y >= [$die_box yMax] - 1000}]
    set south [expr {$pin_y <= [$die_box yMin] + 1000}]
    if {!$north && !$south} continue
    lassign $north_row x_min y_min x_max y_max
    if {$pin_x <= $x_min || $pin_x >= $x_max} continue

    # port buffers and single loads only, not the scan enable's tree
    if {[llength [$net getITerms]] > 4} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set y [expr {$north ? $spine_high - $height : $spine_low}]
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
    }
}
utl::report "Moved $moved cells of north and south channel pins to the spine"
