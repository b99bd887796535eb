# ----------------------------------------------------------------------------
# clock_report.tcl  insertion delay and skew of the top trees, one corner
# ----------------------------------------------------------------------------

set corner   $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set kit      [dict get {ss SS ff FF} $corner]

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${kit}_nldm_*]] {
    read_liberty $lib
}
read_liberty $::env(CLOCK_SLICE_LIBS)/rob_slice_$corner.lib
read_db $::env(CLOCK_ODB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Slice clock pins carry the slice tree's latency, its max_clock_tree_path
set file [open $::env(CLOCK_SLICE_LIBS)/rob_slice_$corner.lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"} $text -> slice_latency]} {
    error "no max_clock_tree_path in the slice Liberty"
}

# ============================================================================
# Latency at a clock pin
# ============================================================================

# Earliest or latest arrival of the rising clock edge, in ps
proc clock_latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc group {corner label pins extra} {
    set early {}
    set late  {}
    foreach pin $pins {
        set min [clock_latency $pin min]
        set max [clock_latency $pin max]
        if {$min eq "" || $max eq ""} continue
        lappend early [expr {$min + $extra}]
        lappend late  [expr {$max + $extra}]
    }
    if {![llength $late]} {
        puts [format "clock %s %-28s no clocked pins" $corner $label]
        return {}
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    puts [format "clock %s %-28s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner $label \
        [llength $late] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ============================================================================
# Groups
# ============================================================================

sta::worst_slack_cmd max
set slice_pins [get_pins u_slice*/core_clk]
set core_regs  [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "name == CLK"]
set ring_regs  [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "name == CLK"]

puts [format "clock %s slice tree latency from its Liberty: %.1f ps" $corner $slice_latency]
set own    [group $corner "core_clk top registers"      $core_regs 0.0]
set pins   [group $corner "core_clk slice pins"         $slice_pins 0.0]
set inside [group $corner "core_clk slice registers"    $slice_pins $slice_latency]
set ring   [group $corner "ring_clk registers"          $ring_regs 0.0]

set low  [expr {min([lindex $own 0], [lindex $inside 0])}]
set high [expr {max([lindex $own 1], [lindex $inside 1])}]
puts [format "clock %s core_clk skew, top and slice registers: %.1f ps" $corner [expr {$high - $low}]]
puts [format "clock %s ring_clk skew: %.1f ps" $corner [expr {[lindex $ring 1] - [lindex $ring 0]}]]
