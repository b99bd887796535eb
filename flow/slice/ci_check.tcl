# ----------------------------------------------------------------------------
# ci_check.tcl  constraints, macros and supplies of the placed slice
# ----------------------------------------------------------------------------

# Prints one CHECK FAIL line for each fault and exits non-zero on any. The
# make target also fails on an SDC warning that a name matched nothing.

set failures 0
proc check_fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

# ============================================================================
# Design and constraints
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Unconstrained endpoints
# ============================================================================

set report [file join $::env(CHECK_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  check_fail "check_setup reports (see $report):"
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    check_fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    check_fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 9} {
  check_fail "[llength $macros] macros, expected 9"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin is on VDD or VSS.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 10} {
        check_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}

# The grid is one connected structure on each net, and reaches its M6 pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    check_fail "power grid of $net: $message"
  }
  if {![llength [[$block findBTerm $net] getBPins]]} {
    check_fail "$net has no supply pin"
  }
}

# Every macro has vias from the M5 straps onto its M4 supply bars on both nets.
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[string match VIA45* [$via getName]] &&
            [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      check_fail "macro [$inst getName] has no $net via onto its pins"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures faults"
  exit 1
}
puts "CHECK PASS: constraints, macros and supplies"
