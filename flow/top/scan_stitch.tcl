# ----------------------------------------------------------------------------
# scan_stitch.tcl  top scan chains stitched by placed location
# ----------------------------------------------------------------------------

# Runs after global placement. Chains 35 to 33 take the core_clk flops in
# three strips of equal count, west to east, and chain 32 takes the ring_clk
# flops.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

set ring_flops {}
foreach cell [all_registers -clock ring_clk] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getId] 1
}

set core {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $ring_flops [$inst getId]]} {
        lappend ring [list $x $y $inst]
    } else {
        lappend core [list $x $y $inst]
    }
}
if {[llength $core] < 3 || [llength $ring] < 1} {
    utl::error FLW 911 "Scan flops: [llength $core] on core_clk, [llength $ring] on ring_clk."
}

# A chain leaves its strip's end nearest the scan pins along the south half
# and comes back along the north half, so both its ends stay near the pins.
proc serpentine {flops pin_x} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set xs    [lsort -integer [lmap entry $flops {lindex $entry 0}]]
    set out   [expr {$pin_x - [lindex $xs 0] < [lindex $xs end] - $pin_x ? "-increasing" : "-decreasing"}]
    set back  [expr {$out eq "-increasing" ? "-decreasing" : "-increasing"}]
    set south [lsort -integer $out  -index 0 [lrange $flops 0 [expr {$half - 1}]]]
    set north [lsort -integer $back -index 0 [lrange $flops $half end]]
    set order {}
    foreach entry [concat $south $north] { lappend order [lindex $entry 2] }

    # The first stage of a synchronizer may be metastable, so it never ends a chain
    if {[string match *meta_q* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    return $order
}

proc pin_x {block port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Flops behind one clock gate stay together in a chain. Their tree branch
# is clocked well apart from the free registers around them (160 ps at FF
# in run top_route_1), and every shift step between the two needed hold
# buffers: 4,180 scan inputs in the host port alone. Within a strip, each
# gate's flops form a serpentine of their own, in order of their mean x.
proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc strip_order {flops pin_x} {
    set groups [dict create]
    foreach entry $flops {
        dict lappend groups [clock_net [lindex $entry 2]] $entry
    }
    set keyed {}
    dict for {net members} $groups {
        set sum 0
        foreach entry $members { incr sum [lindex $entry 0] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set keyed [lsort -integer -index 0 $keyed]
    if {abs($pin_x - [lindex $keyed end 0]) < abs($pin_x - [lindex $keyed 0 0])} {
        set keyed [lreverse $keyed]
    }
    set order {}
    foreach group $keyed {
        lappend order {*}[serpentine [lindex $group 1] $pin_x]
    }

    # The first stage of a synchronizer may be metastable, so it never ends a chain
    if {[string match *meta_q* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    return $order
}

set core  [lsort -integer -index 0 $core]
set count [llength $core]
set chains {}
for {set strip 0} {$strip < 3} {incr strip} {
    set first [expr {$strip * $count / 3}]
    set last  [expr {($strip + 1) * $count / 3 - 1}]
    set chain [expr {33 + $strip}]
    dict set chains $chain [strip_order [lrange $core $first $last] [pin_x $block "scan_out\[$chain\]"]]
}
dict set chains 32 [serpentine $ring [pin_x $block "scan_out\[32\]"]]

# ============================================================================
# Port ends
# ============================================================================

# Net that a scan input drives: the output of its port buffer if it has one
proc scan_input_net {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Input pin that feeds a scan output: its port buffer's input, or a new
# buffer. The RTL ties scan_out[35:32] low, and the tie cell is removed once
# it drives nothing.
proc scan_output_pin {block port} {
    set net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set pin [$driver findITerm A]
    } else {
        if {$driver ne ""} {
            [$driver findITerm [expr {[string match TIEHI* [[$driver getMaster] getName]] ? "H" : "L"}]] disconnect
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {\W} $port _]"]
        [$buffer findITerm Y] connect $net
        set pin [$buffer findITerm A]
    }

    set tie_net [$pin getNet]
    $pin disconnect
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
    }
    return $pin
}

# ============================================================================
# Stitch
# ============================================================================

dict for {chain order} $chains {
    set previous [scan_input_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
    }
    set pin [scan_output_pin $block "scan_out\[$chain\]"]
    $pin connect $previous

    # A new port buffer starts at its pin and is legalized with the rest.
    # Repair leaves the net between a port buffer and its port alone, so the
    # long wire back to the chain end must be on the buffer's input.
    set buffer [$pin getInst]
    if {![$buffer isPlaced]} {
        set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    utl::report "Scan chain $chain: [llength $order] flops"
}
