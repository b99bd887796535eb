# ----------------------------------------------------------------------------
# supplies.tcl  supply pins of cells added by repair
# ----------------------------------------------------------------------------

# ORFS connects supplies only in its final report, so the resizer's buffers
# would stay open in every placed database until then.
global_connect
