# ----------------------------------------------------------------------------
# cts_pre.tcl  clock wire model and SRAM clocks off the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, and M5's own values are closer.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins are left open here and are
# joined to the register tree's leaves afterwards (cts_post.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
