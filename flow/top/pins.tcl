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

# Straps of pdn.tcl on the pin layers, VDD and VSS in turn every 5.4 um,
# offsets to the strap's centre from the core edge: M7 0.544 um wide at
# 2 um, M5 two of 0.12 um at 0.3 and 0.492 um. A pin track under a strap or
# within 0.2 um of it has no way out on its layer, so such tracks are left
# out.
proc strap_free {layer place} {
    switch $layer {
        M7      { set centre 2.0;   set half 0.272 }
        M5      { set centre 0.396; set half 0.156 }
        default { return 1 }
    }
    set core  [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set phase [expr {fmod($place - $core - $centre + 1000 * 5.4 + 2.7, 5.4) - 2.7}]
    return [expr {abs($phase) > $half + 0.2}]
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
# North and south edges: only above and below the gaps between slices
# ----------------------------------------------------------------------------

# The slice rows reach the north and south die edges, and global route gives
# M7 over a slice no capacity (runs top_grt_1 and top_grt_probe_3). A net
# that leaves the die over a slice cannot get out, so every pin of these
# edges stands over a gap with no slice under it (the west strip, the three
# channels, the east strip) and runs along the gap to the spine.
# The flow sources this file inside a procedure, so the gaps are global.
set ::gaps [exec python3 $::env(TOP_FLOW_DIR)/outline.py $::env(TOP_SLICE_LEF) gaps]
set ::gap_margin 1.0
proc gap_span {index} {
    set low  [lindex $::gaps [expr {2 * $index}]]
    set high [lindex $::gaps [expr {2 * $index + 1}]]
    return [list [expr {$low + $::gap_margin}] [expr {$high - $::gap_margin}]]
}

# the four scan chains of a slice, inputs then outputs
proc slice_chains {slice} {
    set low [expr {4 * $slice}]
    return [concat [bits scan_in [expr {$low + 3}] $low] [bits scan_out [expr {$low + 3}] $low]]
}

# Gaps 0 to 4 run west to east. Each slice's chains leave through the gap
# beside its column on the edge that its row touches. The ring inputs take
# the centre channel and the ring outputs channel 1, as the centre channel
# alone holds too few positions, and channel 3 is left to ring_clk, away
# from the frame bits and the crowded east spine. Alternate pins of a gap
# go on M7 and M5, two tracks apart on each layer.
set ring_in  [concat ring_in_valid [ports ring_in_frame*] ring_rst_n]
set ring_out [concat ring_out_valid [ports ring_out_frame*]]
set centre [concat \
    [bits scan_in 35 34] [bits scan_out 35 34] core_rst_n core_clk scan_en \
    [bits scan_in 33 32] [bits scan_out 33 32]]

set north [list \
    0 [slice_chains 0] \
    1 [concat $ring_out [slice_chains 1]] \
    2 [concat $ring_in [slice_chains 2]] \
    3 ring_clk \
    4 [slice_chains 3]]
set south [list \
    0 [slice_chains 4] \
    1 [slice_chains 5] \
    2 [concat $centre [slice_chains 6]] \
    4 [slice_chains 7]]

proc spread_gap {names edge gap} {
    lassign [gap_span $gap] low high
    set upper {}
    set lower {}
    foreach {even odd} $names {
        lappend upper $even
        if {$odd ne ""} { lappend lower $odd }
    }
    spread $upper $edge M7 $low $high 0.016 0.064
    if {[llength $lower]} {
        spread $lower $edge M5 $low $high 0.012 0.048
    }
}

foreach {gap names} $north {
    spread_gap $names north $gap
}
foreach {gap names} $south {
    spread_gap $names south $gap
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
