# ----------------------------------------------------------------------------
# config.mk  ORFS settings for the rob_slice partition
# ----------------------------------------------------------------------------

SLICE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/slice

export DESIGN_NAME     = rob_slice
export DESIGN_NICKNAME = rob_slice
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(SLICE_ROOT)/build/platform/asap7

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(SLICE_ROOT)/rtl/rob_pkg.sv \
                            $(SLICE_ROOT)/rtl/rob_slice.sv \
                            $(sort $(wildcard $(SLICE_ROOT)/rtl/rob_slice_*.sv)) \
                            $(SLICE_ROOT)/rtl/rob_sram_64x256.sv \
                            $(SLICE_ROOT)/rtl/rob_sram_256x32.sv \
                            $(SLICE_ROOT)/rtl/rob_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SLICE_ROOT)/constraints/rob_slice.func.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock adder map and the ABC pass inside yosys's synth give slow carry
# chains at this clock. ABC still maps the cells once, with the speed script.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ============================================================================
# Macros and corners
# ============================================================================

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# The outline is computed from the synthesized area (outline.tcl).
export SLICE_UTILIZATION  = 56
export SLICE_CORE_WIDTH   = 175.014
export SLICE_CHANNEL      = 20.0
export SLICE_DIE_MARGIN   = 1.08

export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# Cells that the resizer adds get their supplies here, not only at the end.
export POST_DETAIL_PLACE_TCL              = $(SLICE_FLOW)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL  = $(SLICE_FLOW)/supplies.tcl
export HOLD_SLACK_MARGIN     = 10
export TNS_END_PERCENT       = 100

# Global-route parasitics passed a buffer that drives 144 gates, which
# extraction put at 0.57 ns of slew against the 0.32 ns limit.
export SLEW_MARGIN           = 20

# The SDC leaves scan_en free for the flow, so that hold repair sees the
# shift paths. Sign-off's functional mode holds it low.
export ROB_SCAN_EN_FREE      = 1

# ============================================================================
# Clock tree
# ============================================================================

# Timing repair after the tree runs in cts_post.tcl, once the SDC has been
# read again against the propagated clock.
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(SLICE_ROOT)/constraints/rob_slice.func.sdc

# ============================================================================
# Routing
# ============================================================================

export MIN_CLK_ROUTING_LAYER    = M4
export POST_GLOBAL_ROUTE_TCL    = $(SLICE_FLOW)/supplies.tcl
export POST_DETAIL_ROUTE_TCL    = $(SLICE_FLOW)/supplies.tcl

# ============================================================================
# ECO
# ============================================================================

# Repair margins and new cells' padding in sites (eco.tcl). Slew is repaired
# at the limit itself. With a 10% margin the ECO also split a select net of
# the read-data multiplexer that met the limit, and the new route of that net
# left one M2 short with kept read data in every pass.
export ECO_SLEW_MARGIN         = 0
export ECO_CAP_MARGIN          = 10
export ECO_SETUP_MARGIN        = 5
export ECO_HOLD_MARGIN         = 5
export ECO_CELL_PADDING        = 4

# Constraints read again on the routed slice's parasitics (eco.tcl)
export ECO_CONSTRAINTS_TCL     = $(SLICE_FLOW)/constraints_built.tcl

# Markers left after this many detailed-route iterations send their nets to
# a further pass (eco.tcl).
export ECO_ROUTE_END_ITERATION = 10

# Nets with a pin on a cell within this many microns of a marker are routed
# again with the marker's own (eco.tcl).
export ECO_REROUTE_WINDOW      = 1.0
