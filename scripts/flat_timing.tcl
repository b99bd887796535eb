# ----------------------------------------------------------------------------
# flat_timing.tcl  rob_top with every slice timed flat, one corner
# ----------------------------------------------------------------------------

# Run in sta, one session for each mode and corner. The slices' own paths and
# the paths that cross their edges are timed together here.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set prefix    flat_${mode}_${corner}
set instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

proc give_up {message} {
    puts "flat_timing: FAIL $::prefix: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [dict create \
    top_netlist   $::env(FLAT_TOP_NETLIST) \
    slice_netlist $::env(FLAT_SLICE_NETLIST) \
    top_spef      $::env(FLAT_TOP_SPEF) \
    slice_spef    $::env(FLAT_SLICE_SPEF) \
    sdc           [file join $::env(FLAT_SDC_DIR) rob_top.$mode.sdc]]
set missing {}
dict for {role path} $inputs {
    if {![file isfile $path]} {
        lappend missing "$role $path"
    }
}
if {[llength $missing]} {
    give_up "cannot run, missing [join $missing {, }]"
}

# ============================================================================
# Liberty
# ============================================================================

# The releases of each group that the layout flow reads. The kit holds a
# later SIMPLE release beside the one the flow uses.
set views    [dict get {ss SS ff FF} $corner]
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
        set release [dict get $releases $group]
        set found [glob -nocomplain $::env(FLAT_LIB_DIR)/asap7sc7p5t_${group}_${flavor}_${views}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            give_up "expected one $group $flavor $views Liberty, found [llength $found]"
        }
        lappend libraries {*}$found
    }
}

# The SRAMs have one view, which the SDC derates
lappend libraries $::env(FLAT_LIB_DIR)/fakeram7_64x256.lib $::env(FLAT_LIB_DIR)/fakeram7_256x32.lib

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }

    # ========================================================================
    # Netlists and parasitics
    # ========================================================================

    read_verilog [dict get $inputs slice_netlist]
    read_verilog [dict get $inputs top_netlist]
    link_design rob_top

    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "rob_slice"} {
            error "no rob_slice instance $instance"
        }
    }

    read_spef [dict get $inputs top_spef]
    foreach instance $instances {
        read_spef -path $instance [dict get $inputs slice_spef]
    }

    # The SDC's port delays count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    source [dict get $inputs sdc]
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}

# ============================================================================
# Annotation
# ============================================================================

# A driver without a net or without loads (the tree's dummy loads, unused
# SRAM outputs, spare tie cells) has no parasitics to read. Every other
# unannotated driver counts.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    give_up "unparsed parasitic annotation report"
}
set unannotated 0
set unloaded    0
set section none
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        if {$section eq "partial" && $count > 0} {
            give_up "$count partially unannotated drivers"
        }
        continue
    }
    if {$name eq "" || $section ne "whole"} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        give_up "unparsed unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
    } else {
        incr unannotated
    }
}
if {$unannotated + $unloaded != $listed} {
    give_up "read $unannotated loaded and $unloaded unloaded drivers of $listed listed"
}
puts "${prefix}_unannotated_drivers $unannotated"
puts "${prefix}_unloaded_drivers $unloaded"

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

puts [format "%s_setup_wns_ps %.1f" $prefix $setup_wns]
puts [format "%s_setup_tns_ps %.1f" $prefix $setup_tns]
puts [format "%s_hold_wns_ps %.1f"  $prefix $hold_wns]
puts [format "%s_hold_tns_ps %.1f"  $prefix $hold_tns]

# Worst slack through the slices' pins by interface, for comparison with the
# top's view through the slice timing model
set interfaces {
    ingress   {in_valid in_hdr[*] in_data[*] in_credit}
    release   {rel_request[*] rel_grant}
    egress    {eg_valid eg_data[*] eg_addr[*] eg_meta[*]}
    registers {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_err reg_rdata[*]}
    reset     {core_rst_n}
    scan      {scan_en scan_in[*] scan_out[*]}
}
dict for {interface patterns} $interfaces {
    set pins {}
    foreach instance $instances {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $instance/$pattern]
        }
    }
    if {![llength $pins]} {
        give_up "no slice pins of the $interface interface"
    }
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
        if {[llength $paths]} {
            set slack [format %.1f [get_property [lindex $paths 0] slack]]
        } else {
            set slack unconstrained
        }
        puts "${prefix}_${interface}_${kind}_ps $slack"
    }
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

set failed {}
if {$unannotated > 0} {
    lappend failed "$unannotated drivers without parasitics"
}
if {$setup_wns < 0} {
    lappend failed "setup"
}
if {$hold_wns < 0} {
    lappend failed "hold"
}
if {[llength $failed]} {
    give_up [join $failed {, }]
}
puts "flat_timing: PASS $prefix"
exit 0
