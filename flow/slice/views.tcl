# ----------------------------------------------------------------------------
# views.tcl  Liberty model and abstract of the routed slice
# ----------------------------------------------------------------------------

# One corner per session. With several loaded, every view would get the slow
# corner's clock to output. The SDC is read without its driving cell, which
# write_timing_model would otherwise count into every arc.

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set platform $::env(PLATFORM_DIR)
set out      $::env(VIEW_DIR)
set kit      [dict get {ss SS tt TT ff FF} $corner]

# The kit holds a second release of the fast RVT SIMPLE cells (250407). The
# flow reads the first, so each family takes its oldest release here.
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Port budgets count from the built tree's mean arrival. The functional view
# leaves scan_en free as the shift constraints do, so that its hold to the
# scan flops is in the model.
set ::env(ROB_NO_DRIVER)    1
set ::env(ROB_SCAN_EN_FREE) 1
set ::clock_tree_built      1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack the model is written from
# ============================================================================

puts "corner $corner mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Views
# ============================================================================

# Functional models keep the names that the top reads.
set name [expr {$mode eq "func" ? "rob_slice_$corner" : "rob_slice_${mode}_$corner"}]

# write_timing_model gives each input's setup and hold as one number, valid
# at the input transition it is written with, while the first cells behind
# an input slow down as its slew grows (top_split_1). The model is written
# once for each transition on the data inputs, and slew_tables.py merges
# them into constraints indexed by the input's transition, with the kit's
# slew limit on each input pin. The clock input stays ideal, as before.
set slews {0 50 100 200 320 640}
set parts {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name $name -cell_name rob_slice $out/$name.slew$slew.lib
  lappend parts $slew=$out/$name.slew$slew.lib
}
set_input_transition 0 [all_inputs -no_clocks]
puts [exec python3 [file join [file dirname [info script]] slew_tables.py] \
  --out $out/$name.lib --limit 320 {*}$parts]
foreach part $parts {
  file delete [lindex [split $part =] 1]
}
if {$corner eq "tt" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/rob_slice.lef
}
