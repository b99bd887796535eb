# ----------------------------------------------------------------------------
# ci.mk  checks run on every landing
# ----------------------------------------------------------------------------

CI_DIR   := $(BUILD)/ci
CI_CORES := 4

# ============================================================================
# Function: lock, design, bench, coverage and mutants at both levels
# ============================================================================

.PHONY: ci-function-slice ci-function-top
ci-function-slice:
	signoff run signoff/rob_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff_slice_function

ci-function-top:
	signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff_top_function

# ============================================================================
# Layout: slice through global placement, early sign-off at both levels
# ============================================================================

SLICE_GP_ODB = $(SLICE_RESULTS)/3_3_place_gp.odb

.PHONY: ci-layout-slice
ci-layout-slice: slice-ci slice-check-floorplan-gp
	$(PYTHON) scripts/check_withdrawn.py $(SLICE_RESULTS)/1_2_yosys.v
	signoff run signoff/rob_slice.toml --early $(SLICE_GP_ODB) -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff_slice_early

# The top is synthesized on the abstract of the placed slice.
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: ci-layout-top
ci-layout-top: slice-abstract
	$(MAKE) top-synth TOP_VIEWS=$(BUILD)/flow_slice/abstract
	$(PYTHON) scripts/check_withdrawn.py $(TOP_SYNTH_NETLIST)
	signoff run signoff/rob_top.toml --early $(TOP_SYNTH_NETLIST) -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff_top_early

# ============================================================================
# Entry point
# ============================================================================

.PHONY: ci
ci:
	$(MAKE) cases check-withdrawn-negative arbiter-equiv xcheck xcheck-negative
	$(MAKE) -k -j 3 --output-sync=target ci-function-slice ci-function-top ci-layout

# The flow's own make steps must run in order, so the layout runs serially.
.PHONY: ci-layout
ci-layout:
	$(MAKE) -j1 -k ci-layout-slice ci-layout-top
