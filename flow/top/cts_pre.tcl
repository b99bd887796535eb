# ----------------------------------------------------------------------------
# cts_pre.tcl  clock wire model for the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, and M5's own values are closer.
set_wire_rc -clock -layer M5
