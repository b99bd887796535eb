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
