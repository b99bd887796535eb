# ----------------------------------------------------------------------------
# report_place.tcl  placed slack by stage of the top's data flow
# ----------------------------------------------------------------------------

# TOP_STAGE names an earlier database, such as 3_4_place_resized
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_paths.rpt
set out [open $report w]

proc line {out text} {
    puts $out $text
    puts $text
}

# Worst setup path of one stage of the flow, at the slow corner
proc worst {out label args} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        line $out [format "%-44s %9s" $label "no path"]
        return
    }
    set path [lindex $paths 0]
    line $out [format "%-44s %9.1f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc slice_pins {indices pattern} {
    set pins {}
    foreach index $indices { lappend pins {*}[get_pins u_slice$index/$pattern] }
    return $pins
}

# ============================================================================
# Summary
# ============================================================================

proc summary {out view} {
    line $out [format "%-5s setup WNS %9.1f  TNS %11.1f  hold WNS %7.1f" $view \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The flow leaves scan_en free. Sign-off's func mode holds it low, and the
# rest of the report is in that view.
line $out "worst of both corners, ps, placement parasitics"
summary $out flow
set_case_analysis 0 [get_ports scan_en]
summary $out func
line $out ""

# ============================================================================
# Data flow stages
# ============================================================================

set west {0 1 4 5}
set east {2 3 6 7}

worst $out "ingress ports to skid buffers"     -from [all_inputs]
worst $out "ingress to stage 1"                -to [get_cells u_stage_west*]
worst $out "stage 1 to west slices"            -to [slice_pins $west in_*]
worst $out "stage 1 to stage 2"                -from [get_cells u_stage_west*] -to [get_cells u_stage_centre*]
worst $out "stage 2 to east slices"            -to [slice_pins $east in_*]
worst $out "credits from slices"               -from [get_pins u_slice*/in_credit]
worst $out "requests to centre"                -from [get_pins u_slice*/rel_request*]
worst $out "release arbiter"                   -to [get_cells u_release_arbiter*]
worst $out "grants to slices"                  -to [get_pins u_slice*/rel_grant]
foreach index {0 1 2 3 4 5 6 7} {
    set path  [find_timing_paths -path_delay max -to [get_pins u_slice$index/rel_grant]]
    set grant [get_cells -of_objects [get_property $path startpoint]]
    worst $out "  into grant register of slice $index" -to $grant
    worst $out "  grant to slice $index"             -to [get_pins u_slice$index/rel_grant]
}
worst $out "edge 3-4 west egress to centre merge"  -from [slice_pins $west eg_*] -to [get_cells u_merge_centre*]
worst $out "edge 4-5 centre merge to east merge"   -from [get_cells u_merge_centre*] -to [get_cells u_merge_east*]
worst $out "edge 4-5 east egress to east merge"    -from [slice_pins $east eg_*] -to [get_cells u_merge_east*]
worst $out "edge 5-6 east merge to host port"      -from [get_cells u_merge_east*] -to [get_cells u_host_port*]
worst $out "host port to outputs"              -to [all_outputs]
worst $out "register bus to slices"            -to [slice_pins {0 1 2 3 4 5 6 7} reg_*]
worst $out "register bus from slices"          -from [slice_pins {0 1 2 3 4 5 6 7} reg_*]
line $out ""

# ============================================================================
# Worst paths
# ============================================================================

close $out
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
