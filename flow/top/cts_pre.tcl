# ----------------------------------------------------------------------------
# cts_pre.tcl  clock wire model and the top's own trunk
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, and M5's own values are closer.
set_wire_rc -clock -layer M5

source $::env(TOP_FLOW_DIR)/clock_tree.tcl
