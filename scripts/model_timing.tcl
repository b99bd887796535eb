# ----------------------------------------------------------------------------
# model_timing.tcl  rob_top through the slice timing model, one corner
# ----------------------------------------------------------------------------

# Run in sta, one session for each mode and corner: the top's netlist and
# SPEF with each slice as its Liberty model, as sign-off and the top's flow
# see it. Prints, for comparison with flat_timing.tcl, the worst setup and
# hold slack through the slices' pins by interface, and the slew at the
# slices' input pins, which the model gives no limit. A report, not a check:
# it fails only when it cannot run.

set mode      $::env(MODEL_MODE)
set corner    $::env(MODEL_CORNER)
set prefix    model_${mode}_${corner}
set instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

proc give_up {message} {
    puts "model_timing: FAIL $::prefix: $message"
    exit 1
}

set inputs [dict create \
    top_netlist $::env(MODEL_TOP_NETLIST) \
    top_spef    $::env(MODEL_TOP_SPEF) \
    slice_lib   [file join $::env(MODEL_SLICE_VIEWS) \
                   [expr {$mode eq "func" ? "rob_slice_$corner.lib" : "rob_slice_${mode}_$corner.lib"}]] \
    sdc         [file join $::env(MODEL_SDC_DIR) rob_top.$mode.sdc]]
set missing {}
dict for {role path} $inputs {
    if {![file isfile $path]} {
        lappend missing "$role $path"
    }
}
if {[llength $missing]} {
    give_up "cannot run, missing [join $missing {, }]"
}

# The releases of each group that the layout flow reads, as flat_timing.tcl
set views    [dict get {ss SS ff FF} $corner]
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
        set release [dict get $releases $group]
        set found [glob -nocomplain $::env(MODEL_LIB_DIR)/asap7sc7p5t_${group}_${flavor}_${views}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            give_up "expected one $group $flavor $views Liberty, found [llength $found]"
        }
        lappend libraries {*}$found
    }
}
lappend libraries [dict get $inputs slice_lib]

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog [dict get $inputs top_netlist]
    link_design rob_top
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "rob_slice"} {
            error "no rob_slice instance $instance"
        }
    }
    read_spef [dict get $inputs top_spef]
    set ::clock_tree_built 1
    source [dict get $inputs sdc]
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}

puts [format "%s_setup_wns_ps %.1f" $prefix [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "%s_hold_wns_ps %.1f"  $prefix [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst slack through the slices' pins by interface, as flat_timing.tcl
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

# Slew at the slices' input pins. The kit's cells limit their inputs to
# 320 ps; the model's pins carry no limit.
set slews {}
foreach instance $instances {
    foreach pin [get_pins -quiet $instance/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
}
if {![llength $slews]} {
    give_up "no slice input pins"
}
set slews [lsort -real -decreasing -index 1 $slews]
puts "${prefix}_slice_input_pins [llength $slews]"
foreach limit {100 150 320} {
    set over 0
    foreach entry $slews {
        if {[lindex $entry 1] > $limit} { incr over }
    }
    puts "${prefix}_slice_input_pins_over_${limit}_ps $over"
}
puts [format "%s_slice_input_slew_worst_ps %.1f %s" $prefix [lindex $slews 0 1] [lindex $slews 0 0]]
puts "model_timing: DONE $prefix"
exit 0
