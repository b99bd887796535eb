# ----------------------------------------------------------------------------
# pins.tcl  top pins by interface and edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_x [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_y [expr {double([[$block getDieArea] dy]) / $dbu}]

# Port names matching a pattern, highest bit first
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lreverse [lsort -dictionary $names]]
}

proc bits {bus high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$bus\[$bit\]" }
    return $names
}

# M7 straps of pdn.tcl, VDD and VSS in turn: 0.544 um wide, every 5.4 um
# from 2 um inside the core. A pin track under a strap or within 0.2 um of
# it has no vertical way out over the slices, where M7 is the only free
# layer, so such tracks are left out.
proc strap_free {layer place} {
    if {$layer ne "M7"} { return 1 }
    set core  [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set start [expr {$core + 2.0}]
    set phase [expr {fmod($place - $start + 1000 * 5.4, 5.4)}]
    return [expr {$phase > 0.544 + 0.2 && $phase < 5.4 - 0.2}]
}

# Spread pins evenly from one end of a span to the other, each on a free
# track. Edges west and east take a horizontal layer and spans in y, north
# and south a vertical layer and spans in x.
proc spread {names edge layer first last offset pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die_x [expr {double([[$block getDieArea] dx]) / $dbu}]
    set die_y [expr {double([[$block getDieArea] dy]) / $dbu}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set low   [expr {min($first, $last)}]
    set high  [expr {max($first, $last)}]
    set tracks {}
    for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high} {incr track} {
        set place [expr {$offset + $track * $pitch}]
        if {[strap_free $layer $place]} { lappend tracks $place }
    }
    if {$first > $last} { set tracks [lreverse $tracks] }
    set count [llength $names]
    if {[llength $tracks] < $count} {
        error "[llength $tracks] free tracks for $count pins on the $edge edge"
    }
    set step  [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
    set along 0.2
    set index 0
    foreach name $names {
        set place [lindex $tracks [expr {round($index * $step)}]]
        switch $edge {
            west  { set location [list 0 $place];      set size [list $along $width] }
            east  { set location [list $die_x $place]; set size [list $along $width] }
            north { set location [list $place $die_y]; set size [list $width $along] }
            south { set location [list $place 0];      set size [list $width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set margin 2.0

# ----------------------------------------------------------------------------
# West edge: multicast and repair ingress
# ----------------------------------------------------------------------------

# Headers and handshakes face the spine, data runs north and south of them
set west [concat \
    [bits mc_data 511 128] \
    [ports mc_hdr*] mc_valid mc_ready rp_ready rp_valid rp_beat [ports rp_hdr*] \
    [bits mc_data 127 0] [ports rp_data*]]
spread $west west M4 [expr {$die_y - $margin}] $margin 0.012 0.048

# ----------------------------------------------------------------------------
# East edge: host write stream
# ----------------------------------------------------------------------------

set east [concat \
    [bits host_data 511 256] \
    host_valid host_ready [ports host_addr*] [ports host_meta*] \
    [bits host_data 255 0]]
spread $east east M4 [expr {$die_y - $margin}] $margin 0.012 0.048

# ----------------------------------------------------------------------------
# North edge: register ring over the two centre columns
# ----------------------------------------------------------------------------

set span 60.0
set ring [concat \
    ring_in_valid [ports ring_in_frame*] ring_clk ring_rst_n \
    ring_out_valid [ports ring_out_frame*]]
spread $ring north M7 [expr {($die_x - $span) / 2}] [expr {($die_x + $span) / 2}] 0.016 0.064

# ----------------------------------------------------------------------------
# South edge: clock, reset and scan
# ----------------------------------------------------------------------------

# Clock, reset, enable and the top's own chains under the two centre columns
set centre [concat \
    [bits scan_in 35 34] [bits scan_out 35 34] core_rst_n core_clk scan_en \
    [bits scan_in 33 32] [bits scan_out 33 32]]
spread $centre south M7 [expr {($die_x - 20.0) / 2}] [expr {($die_x + 20.0) / 2}] 0.016 0.064

# Slice chains under their own column, at the x of the slice's scan pins,
# so that each runs straight north on M7 over the south row and, for the
# north row, across the spine.
set slice_pins [exec python3 $::env(TOP_FLOW_DIR)/outline.py $::env(TOP_SLICE_LEF) slices]
set scan_pin_x [exec python3 $::env(TOP_FLOW_DIR)/outline.py $::env(TOP_SLICE_LEF) scan_x]
foreach {index x y orient} $slice_pins {
    if {$index >= 4} continue
    set names {}
    foreach slice [list $index [expr {$index + 4}]] {
        set low [expr {4 * $slice}]
        lappend names {*}[bits scan_in [expr {$low + 3}] $low] {*}[bits scan_out [expr {$low + 3}] $low]
    }
    set middle [expr {$x + $scan_pin_x}]
    spread $names south M7 [expr {$middle - 5.0}] [expr {$middle + 5.0}] 0.016 0.064
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no edge in pins.tcl"
    }
}
