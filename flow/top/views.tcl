# ----------------------------------------------------------------------------
# views.tcl  Liberty model and abstract of the routed top
# ----------------------------------------------------------------------------

set corner   $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set out      $::env(VIEW_DIR)
set kit      [dict get {ss SS tt TT ff FF} $corner]

# ============================================================================
# Liberty, one corner
# ============================================================================

# Only this corner is loaded. With several, the fast model gets the slow
# corner's clock to output and hides hold misses at the next level. The kit
# holds a later SIMPLE release beside the one the layout flow reads.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${kit}_nldm_[dict get $releases $group].lib*]
    if {[llength $found] != 1} {
      utl::error FLW 930 "Expected one $group $flavor $kit Liberty, found [llength $found]."
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $::env(VIEW_SLICE_LIB)

# ============================================================================
# Database and parasitics
# ============================================================================

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read from a copy without set_driving_cell, because
# write_timing_model counts the driver of the clock port into every arc.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {[regexp {set_driving_cell} $text]} {
  utl::error FLW 931 "A set_driving_cell is left in the SDC for the model."
}
set sdc $::env(VIEW_WORK)/rob_top_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "sdc $sdc, $dropped set_driving_cell removed"

# Port budgets count from the built tree's mean arrival. scan_en stays free,
# as in the layout flow, so that its hold to the scan flops is in the model.
set ::env(ROB_NO_DRIVER)    1
set ::env(ROB_SCAN_EN_FREE) 1
set ::clock_tree_built      1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Slack the model is written from
# ============================================================================

puts "corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name rob_top_$corner -cell_name rob_top $out/rob_top_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $out/rob_top.lef
}
