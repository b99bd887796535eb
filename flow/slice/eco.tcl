# ----------------------------------------------------------------------------
# eco.tcl  slew and setup repair on the routed slice
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The kit has one set of extraction rules, so every corner reads the same
# SPEF of the routed slice.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ============================================================================
# Reports and snapshots
# ============================================================================

proc eco_report {label} {
  utl::report "ECO $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
}

# Master, place and orientation of each cell, and the net on each pin
proc eco_snapshot {block} {
  set cells [dict create]
  set pins  [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins "$name/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return [list $cells $pins]
}

eco_report "before"

# ============================================================================
# Repair
# ============================================================================

remove_fillers
lassign [eco_snapshot $block] cells_before pins_before

global_route -start_incremental

# The existing nets keep their extracted parasitics. Nets that the resizer
# adds have none, and are timed as wire load (EST-0027), hence the margins.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose

# ============================================================================
# Legalization
# ============================================================================

# Cells that kept their master are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Changed nets
# ============================================================================

lassign [eco_snapshot $block] cells_after pins_after
set changed_nets [dict create]
set changed_cells {}
set added   {}
set resized {}

dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $cell 0]"
  } elseif {[dict get $cells_before $name] eq $cell} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized "$name [lindex [dict get $cells_before $name] 0] -> [lindex $cell 0]"
  }
  set inst [$block findInst $name]
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] 1
    }
  }
}

# Pins that moved to another net, and nets that lost a removed buffer
dict for {pin net} $pins_before {
  if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net} {
    dict set changed_nets $net 1
    if {[dict exists $pins_after $pin]} {
      dict set changed_nets [dict get $pins_after $pin] 1
    }
  }
}
dict for {pin net} $pins_after {
  if {![dict exists $pins_before $pin]} {
    dict set changed_nets $net 1
  }
}

set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

utl::report "ECO: [llength $added] cells added, [llength $resized] resized, $rerouted nets to route"
foreach line [concat $added $resized] {
  utl::report "ECO cell $line"
}

eco_report "after repair"

# ============================================================================
# Global routing
# ============================================================================

# The router runs its own pin access. With a separate pin_access here, as
# the global route stage has it, the router routed every net again.
set tech [ord::get_db_tech]
utl::report "ECO: signals on [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Kept wires next to a new or resized cell can break spacing to its pins,
# and a net without guides is never routed again. Nets whose guides come
# within 1.5 um of such a cell are therefore routed again too.
set reach 1500
set regions {}
foreach inst $changed_cells {
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# Track assignment works on every net that has guides, including nets whose
# wires are kept, so guides stay only on the nets to be routed. The others
# are saved for a net that must be routed again later.
set saved_guides [dict create]
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend guides [list [$guide getLayer] [$guide getViaLayer] $x0 $y0 $x1 $y1 [$guide isCongested]]
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
        set near 1
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy [$net getWire]
    incr neighbours
    continue
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}
utl::report "ECO: $neighbours neighbouring nets routed again, [dict size $saved_guides] nets keep their wires"

# Read back from the database, kept clock wires with a non-default rule
# gave the router spacing markers to the rails all over the slice (73 in the
# first runs of this stage on the slice_signoff_2 database), which its later
# iterations did not clear. Kept nets are checked against the LEF rules, as
# sign-off checks them, and get their rules back afterwards.
set rules [dict create]
foreach name [dict keys $saved_guides] {
  set net  [$block findNet $name]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules $name $rule
    $net setNonDefaultRule NULL
  }
}

# ============================================================================
# Detailed routing
# ============================================================================

# Arguments exactly as the flow's detailed route stage builds them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"

set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set route_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

# A kept net whose pin loses its access points next to a new cell stops the
# router with DRT-1231. Its wire is removed, its guides are put back and the
# router runs again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set stuck_pins {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    break
  }
  set found {}
  set log [open $log_file]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
    if {[lsearch -exact $stuck_pins $pin] < 0} {
      lappend found $pin
      lappend stuck_pins $pin
    }
  }
  close $log
  if {$attempt == 3 || $found eq {}} {
    error $message
  }

  foreach pin $found {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    if {[dict exists $saved_guides [$net getName]]} {
      foreach guide [dict get $saved_guides [$net getName]] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
    }
    utl::report "ECO: $pin has no access point, net [$net getName] is routed again"
  }
}

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

source_step_tcl POST DETAIL_ROUTE

# ============================================================================
# Fill and write
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
