# ----------------------------------------------------------------------------
# eco.tcl  slew and timing repair on the routed slice
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# The kit has one set of extraction rules, so every corner reads the same
# SPEF of the routed slice.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

# The constraints are read on the extracted parasitics, as sign-off reads
# them (constraints_built.tcl). The stage's 5_route.sdc is an empty stand-in
# (mk/flow_slice.mk), and the SDC read here is written over it at the end.
source $::env(ECO_CONSTRAINTS_TCL)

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

proc eco_time {label} {
  utl::report [format "ECO time %-20s %5d s" $label [expr {[clock seconds] - $::start}]]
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

# Kept nets time with their extracted parasitics. Nets that the resizer adds
# have none and are timed as wire load (EST-0027), hence the margins.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose

# Hold takes the HB delay cells, which the platform's *xp* pattern bars, for
# this repair alone.
set hold_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {![llength $hold_cells]} {
  utl::error FLW 930 "no HB delay cells loaded for hold repair"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_gate_cloning -verbose
set_dont_use $hold_cells
eco_time "repair"

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so only new and resized cells move.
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

# New cells keep a gap to their neighbours. Two sites apart, a new BUFx16f
# in the read-data multiplexer of slice_route_3 shorted both its pins on M2
# to read data of the AND2 cells beside it, and the shorts outlived rerouting
# every net round them.
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added_cells [$inst getName]
  }
}
if {$added_cells ne {}} {
  set_placement_padding -instances [get_cells $added_cells] \
    -left $::env(ECO_CELL_PADDING) -right $::env(ECO_CELL_PADDING)
}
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
set added   {}
set resized {}

# Every net on a new, resized or moved cell
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $cell 0]"
  } elseif {[dict get $cells_before $name] eq $cell} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized "$name [lindex [dict get $cells_before $name] 0] -> [lindex $cell 0]"
  }
  foreach iterm [[$block findInst $name] getITerms] {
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

set rerouted {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

utl::report "ECO: [llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets to route"
foreach line [concat $added $resized] {
  utl::report "ECO cell $line"
}

eco_report "after repair"

# ============================================================================
# Global routing
# ============================================================================

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_time "global route"

# Track assignment works on every net with guides, kept wires included, so
# only the nets to be routed keep theirs. The others are saved for a kept
# net that must be routed after all.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}

# Read back from the database, kept clock wires with a non-default rule gave
# the router spacing markers to the rails all over the slice (73 on the
# slice_signoff_2 database). Kept nets are routed under the LEF rules, as
# sign-off checks them, and get their rules back afterwards.
set rules [dict create]
dict for {name guides} $saved_guides {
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

# Arguments as the flow's detailed route stage builds them, with the ECO's
# own iteration limit
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args ECO_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"

set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set route_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

# Every net in the list loses its wire and gets its guides back, and a kept
# net also its rule, so that the router's next pass routes it in full.
proc eco_reroute {block names reason} {
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    if {[dict exists $::saved_guides $name]} {
      foreach guide [dict get $::saved_guides $name] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
      dict unset ::saved_guides $name
    }
    if {[dict exists $::rules $name]} {
      $net setNonDefaultRule [dict get $::rules $name]
      dict unset ::rules $name
    }
    if {[llength $names] <= 500} {
      utl::report "ECO: net $name is routed again ($reason)"
    }
  }
  utl::report "ECO: [llength [lsort -unique $names]] nets are routed again ($reason)"
}

# Two cases end a pass early. A kept net whose pin loses its access points
# next to a new cell stops the router with DRT-1231, and a marker can outlive
# the pass's iterations. The nets named, and for a marker the nets round
# it, are routed again in a further pass, and after a second pass every net.
# Every pass repeats pin access and at least one iteration over the whole
# slice, about 12 minutes at six threads.
# A repair that changed nothing leaves nothing to route, and the router is
# not called.
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
set log_file    $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set pass 1} {$rerouted ne {}} {incr pass} {
  file delete -force $report_file
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  eco_time "detailed route $pass"

  set names {}
  if {$failed} {
    set log [open $log_file]
    set text "[read $log]\n$message"
    close $log
    foreach {line pin} [regexp -all -inline {DRT-1231\]? Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          lappend names [$net getName]
        }
      }
    }
    set reason "pin without access point"
  } else {
    set report [open $report_file]
    set text [read $report]
    close $report
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names $name
    }
    set reason "router marker"
    # Rerouted alone, the nets of a marker can meet again where they met:
    # in slice_route_3's ECO, two M2 shorts between SRAM read data and a
    # split select net beside the same AND2 pins outlived a second pass. So
    # every signal net with a pin on a cell within the window round a marker
    # is routed again with them, and the router has the tracks of the whole
    # spot to choose from.
    set window [expr {round($::env(ECO_REROUTE_WINDOW) * [$block getDbUnitsPerMicron])}]
    foreach {line x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set dbu [$block getDbUnitsPerMicron]
      set bx0 [expr {round($x0 * $dbu) - $window}]
      set by0 [expr {round($y0 * $dbu) - $window}]
      set bx1 [expr {round($x1 * $dbu) + $window}]
      set by1 [expr {round($y1 * $dbu) + $window}]
      foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if {[$b xMax] < $bx0 || [$b xMin] > $bx1 || [$b yMax] < $by0 || [$b yMin] > $by1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend names [$net getName]
          }
        }
      }
    }
    set reason "router marker or its window"
  }

  set names [lsearch -all -inline -not -regexp [lsort -unique $names] {^(VDD|VSS)$}]
  if {$names eq {}} {
    if {$failed} {
      error $message
    }
    if {[regexp {violation type} $text]} {
      utl::error FLW 922 "ECO: router markers on the supply nets alone, see $report_file"
    }
    break
  }
  if {$pass == 3} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
    utl::error FLW 921 "ECO: [llength $names] nets still fail after $pass routing passes: $names"
  }

  # A marker that outlives the window is left to a route of every net from
  # its guides, as the flow's own route was clean.
  if {$pass == 2} {
    set names [concat $names [dict keys $::saved_guides]]
    set reason "every net, markers left after two passes"
  }
  eco_reroute $block $names $reason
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
eco_time "fill"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
