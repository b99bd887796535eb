# ----------------------------------------------------------------------------
# grant_place.tcl  grant registers between the arbiter and the slices
# ----------------------------------------------------------------------------

# The slice needs rel_grant within 80 ps of its registers' mean clock
# arrival, so each register that drives a slice's rel_grant is moved after
# global placement to 20 um from the pin, on the way to the arbiter. The pick
# reads registered eligibility only and reaches the far west slices within
# the cycle. Detailed placement then finds the register a site nearby.

set grant_block [ord::get_db_block]
set grant_reach 20

# ============================================================================
# Arbiter position
# ============================================================================

# Sequential cells by master name, SDFH after the scan swap
proc grant_is_flop {inst} {
    return [regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Register that drives an input pin, then the buffers and inverters between
proc grant_chain {iterm} {
    set between {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[grant_is_flop $driver]} { return [list $driver {*}$between] }
        lappend between $driver
        set iterm ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set grant_flops {}
foreach inst [$grant_block getInsts] {
    if {![string match rob_slice [[$inst getMaster] getName]]} continue
    if {![regexp {(\d+)$} [$inst getName] -> index]} continue
    set pin   [$inst findITerm rel_grant]
    set chain [grant_chain $pin]
    if {$chain eq ""} {
        utl::error FLW 921 "No grant register drives [$inst getName]/rel_grant."
    }
    dict set grant_flops $index [list $chain $pin]
}

set sum_x 0
set sum_y 0
set count 0
set skip [lmap entry [dict values $grant_flops] {[lindex $entry 0 0] getName}]
foreach inst [$grant_block getInsts] {
    if {![string match u_release_arbiter.* [$inst getName]]} continue
    if {[$inst getName] in $skip} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {!$count} {
    utl::error FLW 922 "No cell of u_release_arbiter found."
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# ============================================================================
# Grant registers
# ============================================================================

set dbu [$grant_block getDbUnitsPerMicron]

# The inverter after the register's QN and any buffer before the pin go
# with it, or global placement's spot for them would put the wire back.
dict for {index entry} $grant_flops {
    lassign $entry chain pin
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set span  [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
    set reach [expr {$grant_reach * $dbu}]
    set share [expr {$span > 0 ? min(1.0, double($reach) / $span) : 0.0}]
    set x [expr {round($pin_x + $share * ($centre_x - $pin_x))}]
    set y [expr {round($pin_y + $share * ($centre_y - $pin_y))}]
    foreach cell $chain {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    utl::report [format "Grant register %-44s slice %d at %7.1f %6.1f, %5.1f um from its pin, %d cells after it" \
        [[lindex $chain 0] getName] $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$share * $span / $dbu}] [expr {[llength $chain] - 1}]]
}
