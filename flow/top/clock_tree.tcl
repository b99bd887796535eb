# ----------------------------------------------------------------------------
# clock_tree.tcl  core_clk trunk, slice taps and ring_clk branches
# ----------------------------------------------------------------------------

namespace eval clock_tree {
    variable block [ord::get_db_block]
    variable dbu   [$block getDbUnitsPerMicron]

    variable trunk_cell  BUFx24_ASAP7_75t_L
    variable branch_cell BUFx16f_ASAP7_75t_L
    foreach cell [list $trunk_cell $branch_cell] {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} {
            utl::error FLW 920 "clock buffer $cell missing from the libraries"
        }
    }

    # Registers under one branch buffer and its span. The few ring_clk
    # registers spread along the spine and take a longer span.
    variable branch_size 160
    variable branch_span 60.0
    variable ring_span   120.0

    # Longest unbuffered run to a branch buffer
    variable max_wire 100.0

    # Nets handed to the tree builder
    variable leaf_nets {}

    # Placed buffer between a driver net and a new net
    proc add_buffer {name cell x y from} {
        variable block
        variable dbu
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$inst findITerm A] connect $from
        [$inst findITerm Y] connect $net
        return $net
    }

    # Buffer as above, with repeaters at most max_wire apart on the way from
    # the driver, horizontal run first
    proc add_chain {name cell x y from} {
        variable max_wire
        lassign [driver_location $from] start_x start_y
        set run_x [expr {$x - $start_x}]
        set run_y [expr {$y - $start_y}]
        set length [expr {abs($run_x) + abs($run_y)}]
        set count [expr {int(ceil($length / $max_wire)) - 1}]
        for {set index 1} {$index <= $count} {incr index} {
            set along [expr {$length * $index / ($count + 1)}]
            if {$along <= abs($run_x)} {
                set point_x [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
                set point_y $start_y
            } else {
                set point_x $x
                set rest [expr {$along - abs($run_x)}]
                set point_y [expr {$start_y + ($run_y < 0 ? -$rest : $rest)}]
            }
            set from [add_buffer ${name}_repeater_$index $cell $point_x $point_y $from]
        }
        return [add_buffer $name $cell $x $y $from]
    }

    proc driver_location {net} {
        variable dbu
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [location $iterm]
            }
        }
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    proc move_sinks {iterms net} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    }

    proc location {iterm} {
        variable dbu
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    proc centre {iterms} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $iterms]
        return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Halves along the longer side until a group holds at most size sinks
    # and spans at most span um
    proc split_groups {iterms size span} {
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $iterms] <= $size && max($width, $height) <= $span} {
            return [list $iterms]
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set order {}
        foreach iterm $iterms {
            lappend order [list [lindex [location $iterm] $axis] $iterm]
        }
        set order [lsort -real -index 0 $order]
        set half [expr {[llength $order] / 2}]
        set groups {}
        foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
            lappend groups {*}[split_groups [lmap item $part {lindex $item 1}] $size $span]
        }
        return $groups
    }

    # One branch buffer for each group, each net to the builder
    proc add_branches {prefix iterms from size span} {
        variable branch_cell
        variable leaf_nets
        set index 0
        foreach group [split_groups $iterms $size $span] {
            lassign [centre $group] x y
            set net [add_chain ${prefix}_$index $branch_cell $x $y $from]
            move_sinks $group $net
            lappend leaf_nets [$net getName]
            incr index
        }
    }

    # Register clock pins reached from the named ports, in and out
    proc port_registers {inputs outputs} {
        set found {}
        if {[llength $inputs]} {
            foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
                if {[$pin is_top_level_port]} continue
                dict set found [sta::sta_to_db_inst [$pin instance]] 1
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
                if {[$pin is_top_level_port]} continue
                dict set found [sta::sta_to_db_inst [$pin instance]] 1
            }
        }
        return [dict keys $found]
    }

    # Net and pin centre of a clock's source port
    proc clock_port {clock} {
        variable block
        variable dbu
        set bterm [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
}

# ============================================================================
# Floorplan
# ============================================================================

namespace eval clock_tree {
    lassign [clock_port core_clk] root_net port_x

    # Sinks of the clock port: slice pins, clock gates and registers
    set registers {}
    foreach cell [all_registers -clock core_clk -cells] {
        dict set registers [sta::sta_to_db_inst $cell] 1
    }
    set slice_pins {}
    set gate_pins  {}
    set reg_pins   {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend slice_pins $iterm
        } elseif {[dict exists $registers $inst]} {
            lappend reg_pins $iterm
        } else {
            lappend gate_pins $iterm
        }
    }
    if {[llength $slice_pins] == 0} {
        utl::error FLW 921 "no slice clock pins on [$root_net getName]"
    }

    # Spine between the slice rows, strips beside the outer columns
    set die       [$block getDieArea]
    set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set spine_low  [expr {[$die yMin] / double($dbu)}]
    set spine_high [expr {[$die yMax] / double($dbu)}]
    set west_edge  [expr {[$die xMax] / double($dbu)}]
    set east_edge  [expr {[$die xMin] / double($dbu)}]
    foreach iterm $slice_pins {
        set box [[$iterm getInst] getBBox]
        set low  [expr {[$box yMin] / double($dbu)}]
        set high [expr {[$box yMax] / double($dbu)}]
        if {$high <= $die_mid_y} {
            set spine_low [expr {max($spine_low, $high)}]
        } else {
            set spine_high [expr {min($spine_high, $low)}]
        }
        set west_edge [expr {min($west_edge, [$box xMin] / double($dbu))}]
        set east_edge [expr {max($east_edge, [$box xMax] / double($dbu))}]
    }
    set spine_mid [expr {($spine_low + $spine_high) / 2.0}]
    set die_span  [expr {max([$die dx], [$die dy]) / double($dbu)}]
    set west_x    [expr {([$die xMin] / double($dbu) + $west_edge) / 2.0}]
    set east_x    [expr {([$die xMax] / double($dbu) + $east_edge) / 2.0}]

    # Columns: slice clock pins that share an x
    set columns {}
    foreach iterm $slice_pins {
        set box [$iterm getBBox]
        dict lappend columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}] $iterm
    }
    set column_xs [lsort -real [dict keys $columns]]
    set pitch [expr {([lindex $column_xs end] - [lindex $column_xs 0]) / max(1, [llength $column_xs] - 1)}]
    utl::info FLW 922 [format "clock tree: spine %.1f to %.1f um, strips to %.1f and from %.1f um, %d columns at %.1f um" \
        $spine_low $spine_high $west_edge $east_edge [llength $column_xs] $pitch]
}

# ============================================================================
# Trunk and slice taps
# ============================================================================

# The trunk is an H along the spine: root where the clock pin's channel
# meets the spine, a repeater midway to each half, the halves over the
# channels between column pairs, and a node at each column. Beside each
# half a second buffer drives the slice taps, one for the north and south
# pins of each column. A slice pin is so two stages below the halves, and a
# register six to eight stages and the builder's tree. That difference
# stands for the slice's own tree of 270 ps at SS, so no delay cells
# balance them.
namespace eval clock_tree {
    set root [add_buffer clk_root $trunk_cell $port_x $spine_low $root_net]

    set column_nodes {}
    set gate_nodes   {}
    foreach side {west east} {
        set xs [lmap x $column_xs {expr {($x < $port_x) == ($side eq "west") ? $x : [continue]}}]
        if {![llength $xs]} continue
        set half_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set mid [add_buffer clk_trunk_${side}_mid $trunk_cell [expr {($port_x + $half_x) / 2.0}] $spine_mid $root]
        set half [add_buffer clk_trunk_$side $trunk_cell $half_x $spine_mid $mid]
        set slice_half [add_buffer clk_slice_trunk_$side $trunk_cell $half_x $spine_mid $mid]
        foreach x $xs {
            set column [lsearch -exact $column_xs $x]
            set slice_tap [add_buffer clk_slice_tap_$column $trunk_cell $x $spine_mid $slice_half]
            move_sinks [dict get $columns $x] $slice_tap
            dict set column_nodes $column [list $x [add_buffer clk_column_$column $trunk_cell $x $spine_mid $half]]
            dict set gate_nodes $column [list $x $half]
        }
    }

    # Feeds for the leaf taps: one for the spine at each column, and one in
    # each strip on the outer column
    set feeds {}
    dict for {column node} $column_nodes {
        lassign $node x net
        dict set feeds $column [list $x [add_buffer clk_feed_$column $trunk_cell $x $spine_mid $net]]
    }
    set last [expr {[llength $column_xs] - 1}]
    dict set feeds west [list $west_x [add_buffer clk_feed_west $trunk_cell $west_x $spine_mid [lindex [dict get $column_nodes 0] 1]]]
    dict set feeds east [list $east_x [add_buffer clk_feed_east $trunk_cell $east_x $spine_mid [lindex [dict get $column_nodes $last] 1]]]
}

# ============================================================================
# Leaf taps
# ============================================================================

# Each spine feed drives leaf taps a quarter pitch either side of its
# column, and each strip feed one leaf tap in its strip. A leaf tap halves
# its registers under sub-taps and hangs branch buffers of at most 160
# registers under the last of them. A clock gate stands in for a leaf tap,
# and the builder's tree behind it for the sub-taps and branches.
namespace eval clock_tree {
    set taps {}
    dict for {column node} $column_nodes {
        lassign [dict get $feeds $column] x net
        foreach offset {-0.25 0.25} part {a b} {
            dict set taps ${column}$part [list [expr {$x + $offset * $pitch}] $net]
        }
    }
    dict set taps west [list $west_x [lindex [dict get $feeds west] 1]]
    dict set taps east [list $east_x [lindex [dict get $feeds east] 1]]

    proc nearest {x names} {
        variable taps
        set best ""
        foreach name $names {
            set distance [expr {abs([lindex [dict get $taps $name] 0] - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        return $best
    }

    # Net that feeds a leaf tap or gate at x
    proc feed {x} {
        variable feeds
        variable west_edge
        variable east_edge
        if {$x < $west_edge} { return [lindex [dict get $feeds west] 1] }
        if {$x > $east_edge} { return [lindex [dict get $feeds east] 1] }
        set best ""
        dict for {name feed} $feeds {
            if {$name in {west east}} continue
            set distance [expr {abs([lindex $feed 0] - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        return [lindex [dict get $feeds $best] 1]
    }

    # The spine's feeds stand beside their column nodes, while the strips'
    # drive some 110 um across. The spine's leaf taps halve their registers
    # three times and the strips' once, which evens out that run.
    proc levels {x} {
        variable west_edge
        variable east_edge
        expr {$x < $west_edge || $x > $east_edge ? 1 : 3}
    }

    # The builder's tree behind a gate holds up to 600 registers, a level
    # deeper than the branches under a sub-tap, so a gate in the spine hangs
    # one level up, on a column node of its own beside the first
    proc gate_feed {x} {
        variable gate_nodes
        variable west_edge
        variable east_edge
        if {$x < $west_edge || $x > $east_edge} { return [feed $x] }
        set best ""
        dict for {column node} $gate_nodes {
            set distance [expr {abs([lindex $node 0] - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $column
                set best_distance $distance
            }
        }
        variable trunk_cell
        variable spine_mid
        lassign [dict get $gate_nodes $best] node_x node_net
        if {![string match clk_column_gates_* [$node_net getName]]} {
            set node_net [add_buffer clk_column_gates_$best $trunk_cell $node_x $spine_mid $node_net]
            dict set gate_nodes $best [list $node_x $node_net]
        }
        return $node_net
    }

    # Leaf tap over its registers: halves, each with a sub-tap, split again
    # levels times, and branches under the last sub-taps
    proc add_leaf {name x y feed pins levels} {
        variable branch_cell
        set leaf [add_buffer clk_leaf_$name $branch_cell $x $y $feed]
        add_halves $name $leaf $pins $levels
    }

    proc add_halves {name net pins levels} {
        variable branch_cell
        variable branch_size
        variable branch_span
        set half 0
        foreach group [split_groups $pins [expr {([llength $pins] + 1) / 2}] 1e9] {
            lassign [centre $group] sub_x sub_y
            set sub [add_buffer clk_sub_${name}_$half $branch_cell $sub_x $sub_y $net]
            if {$levels > 1} {
                add_halves ${name}_$half $sub $group [expr {$levels - 1}]
            } else {
                add_branches clk_branch_${name}_$half $group $sub $branch_size $branch_span
            }
            incr half
        }
    }
}

# ============================================================================
# Port registers
# ============================================================================

# The port registers of an interface share one leaf tap, so that they sit
# together near the mean. Registers behind a clock gate follow the gate.
# A handful on the root net, or far from the rest, stay with their
# neighbours, since a branch of their own would be clocked early.
namespace eval clock_tree {
    set reg_set {}
    foreach iterm $reg_pins {
        dict set reg_set [$iterm getInst] $iterm
    }
    foreach {interface inputs outputs} {
        host    {host_ready}                                            {host_valid host_data[*] host_addr[*] host_meta[*]}
        ingress {mc_valid mc_data[*] mc_hdr[*] rp_valid rp_beat rp_data[*] rp_hdr[*]} {mc_ready rp_ready}
        reset   {core_rst_n}                                            {}
    } {
        set pins {}
        foreach inst [port_registers $inputs $outputs] {
            if {[dict exists $reg_set $inst]} {
                lappend pins [dict get $reg_set $inst]
            }
        }
        set kept {}
        foreach group [split_groups $pins $branch_size [expr {$pitch / 2.0}]] {
            if {[llength $group] >= $branch_size / 4} {
                lappend kept {*}$group
            }
        }
        utl::info FLW 923 "clock tree: $interface port registers on the root net: [llength $pins], on their own tap: [llength $kept]"
        if {![llength $kept]} continue
        foreach iterm $kept {
            dict unset reg_set [$iterm getInst]
        }
        lassign [centre $kept] x y
        add_leaf port_$interface $x $y [feed $x] $kept [levels $x]
    }
}

# ============================================================================
# Grant registers
# ============================================================================

# A slice needs its grant within 80 ps of its registers' mean arrival, and
# its registers are 270 ps below its pin, on a tap that shares only the root
# with the top's registers. The grant registers of each column therefore
# hang two levels higher than the other registers, which clocks them about
# 50 ps earlier and takes that time from the pick at the centre.
namespace eval clock_tree {
    set grant_columns {}
    foreach pin [get_pins -of_objects [get_cells -quiet u_slice*] -filter "name == rel_grant"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[$start is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$start instance]]
            if {![dict exists $reg_set $inst]} continue
            set iterm [dict get $reg_set $inst]
            lassign [location $iterm] x y
            set column 0
            foreach column_x $column_xs index [lsearch -all $column_xs *] {
                if {abs($column_x - $x) < abs([lindex $column_xs $column] - $x)} {
                    set column $index
                }
            }
            dict lappend grant_columns $column $iterm
            dict unset reg_set $inst
        }
    }
    utl::info FLW 925 "clock tree: grant registers on their own taps: [llength [concat {*}[dict values $grant_columns]]]"
    dict for {column pins} $grant_columns {
        lassign [centre $pins] x y
        add_leaf grant_$column $x $y [feed $x] $pins 1
    }
}

# ============================================================================
# Branches
# ============================================================================

# Registers go to their nearest leaf tap, and a tap with too few for one
# branch hands them to its nearest neighbour.
namespace eval clock_tree {
    set members {}
    dict for {inst iterm} $reg_set {
        lassign [location $iterm] x y
        if {$x < $west_edge} {
            dict lappend members west $iterm
        } elseif {$x > $east_edge} {
            dict lappend members east $iterm
        } else {
            dict lappend members [nearest $x [lmap name [dict keys $taps] {expr {$name in {west east} ? [continue] : $name}}]] $iterm
        }
    }
    foreach name [dict keys $members] {
        set pins [dict get $members $name]
        if {[llength $pins] >= $branch_size / 2} continue
        set others [lmap other [dict keys $members] {expr {$other eq $name || [llength [dict get $members $other]] < $branch_size / 2 ? [continue] : $other}}]
        if {![llength $others]} continue
        dict lappend members [nearest [lindex [dict get $taps $name] 0] $others] {*}$pins
        dict unset members $name
    }
    dict for {name pins} $members {
        lassign [dict get $taps $name] x feed
        add_leaf $name $x $spine_mid $feed $pins [levels $x]
    }

    # Gates, with the builder's tree behind each
    foreach iterm $gate_pins {
        lassign [location $iterm] x y
        move_sinks [list $iterm] [gate_feed $x]
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend leaf_nets [[$out getNet] getName]
            }
        }
    }
}

# ============================================================================
# ring_clk
# ============================================================================

# The ring's registers line the spine's north edge west of the centre, with
# a few in the west strip near the north edge. The port stands over a
# channel, so the first buffer sits where the channel meets the spine.
namespace eval clock_tree {
    lassign [clock_port ring_clk] ring_net ring_x
    set ring_pins [lmap iterm [$ring_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set ring_root [add_buffer clk_ring_root $trunk_cell $ring_x $spine_high $ring_net]
    lassign [centre $ring_pins] x y
    set ring_tap [add_chain clk_ring_tap $trunk_cell $x $spine_mid $ring_root]
    add_branches clk_ring_branch $ring_pins $ring_tap $branch_size $ring_span
}

# The stage runs the builder with these arguments after this hook
set ::env(CTS_ARGS) [list -sink_clustering_enable \
                         -clk_nets [join $clock_tree::leaf_nets " "]]
utl::info FLW 924 "clock tree: [llength $clock_tree::leaf_nets] leaf nets for the builder"
