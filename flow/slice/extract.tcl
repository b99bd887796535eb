# ----------------------------------------------------------------------------
# extract.tcl  parasitics of the routed slice
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# write_spef only warns when nothing was extracted.
if {![file exists $::env(EXTRACT_SPEF)]} {
  utl::error FLW 920 "No SPEF written: the database has no routed wires."
}
