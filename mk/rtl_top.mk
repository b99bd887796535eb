# ----------------------------------------------------------------------------
# rtl_top.mk  lint and generic synthesis of rob_top
# ----------------------------------------------------------------------------

RTL_TOP_FILES := \
  rtl/rob_top.sv \
  rtl/rob_top_reset.sv \
  rtl/rob_top_registers.sv \
  rtl/rob_ingress_skid.sv \
  rtl/rob_ingress_gather.sv \
  rtl/rob_ingress_arbiter.sv \
  rtl/rob_ingress_stage.sv \
  rtl/rob_release_arbiter.sv \
  rtl/rob_release_pair.sv \
  rtl/rob_release_half.sv \
  rtl/rob_release_merge.sv \
  rtl/rob_host_port.sv \
  rtl/rob_ring_node.sv \
  rtl/rob_ring_endpoint.sv \
  rtl/rob_sync2.sv

# the slice, its wrappers and the kit cell models it needs
RTL_TOP_OTHERS := $(filter-out rtl/rob_pkg.sv $(RTL_TOP_FILES),$(wildcard rtl/*.sv)) \
  $(wildcard sim/*.sv)

RTL_TOP_DIR := $(BUILD)/rtl_top

.PHONY: rtl_top_lint rtl_top_synth

# ============================================================================
# Lint
# ============================================================================

# The package carries constants and functions for every level, so its
# unused parameters and header bits are waived here.
rtl_top_lint:
	mkdir -p $(RTL_TOP_DIR)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/rob_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/rob_pkg.sv"\n' > $(RTL_TOP_DIR)/waivers.vlt
	verilator --lint-only -Wall --top-module rob_top $(RTL_TOP_DIR)/waivers.vlt \
	  rtl/rob_pkg.sv $(RTL_TOP_FILES) $(RTL_TOP_OTHERS)

# ============================================================================
# Generic synthesis, slices and clock gates as black boxes
# ============================================================================

rtl_top_synth:
	mkdir -p $(RTL_TOP_DIR)
	yosys -q -l $(RTL_TOP_DIR)/synth.log -p " \
	  read_slang --ignore-assertions --top rob_top \
	    --blackboxed-module rob_slice --blackboxed-module rob_clock_gate \
	    rtl/rob_pkg.sv $(RTL_TOP_FILES) $(RTL_TOP_OTHERS); \
	  hierarchy -top rob_top; \
	  synth -top rob_top -flatten; \
	  tee -o $(RTL_TOP_DIR)/synth_stat.txt stat"
	grep -E "cells$$|DFF|rob_slice|rob_clock_gate" $(RTL_TOP_DIR)/synth_stat.txt
