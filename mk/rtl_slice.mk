# ----------------------------------------------------------------------------
# rtl_slice.mk  slice RTL lint and elaboration
# ----------------------------------------------------------------------------

RTL_SLICE_DIR      := $(BUILD)/rtl_slice
RTL_SLICE_CONTEXTS := 4 8 16
RTL_SLICE_FILES    := rtl/rob_pkg.sv rtl/rob_slice.sv $(sort $(wildcard rtl/rob_slice_*.sv)) \
                      rtl/rob_sram_64x256.sv rtl/rob_sram_256x32.sv rtl/rob_clock_gate.sv
RTL_SLICE_MODELS   := sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_R.sv
RTL_SLICE_MACROS   := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_64x256.sv \
                      $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.sv

.PHONY: rtl-slice-lint rtl-slice-elab

# ============================================================================
# Lint
# ============================================================================

# The shared package is waived for unused items, which other levels use.
# Icarus only elaborates, because the four-state check of the project runs
# on it and it rejects some selects that Verilator accepts.
rtl-slice-lint:
	mkdir -p $(RTL_SLICE_DIR)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/rob_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/rob_pkg.sv"\n' \
	  > $(RTL_SLICE_DIR)/package.vlt
	for count in $(RTL_SLICE_CONTEXTS); do \
	  verilator --lint-only -Wall -GCTX_PER_SLICE=$$count --top-module rob_slice \
	    $(RTL_SLICE_DIR)/package.vlt $(RTL_SLICE_FILES) $(RTL_SLICE_MODELS) || exit 1; \
	  iverilog -g2012 -s rob_slice -Prob_slice.CTX_PER_SLICE=$$count -o $(RTL_SLICE_DIR)/icarus_$$count.vvp \
	    $(RTL_SLICE_FILES) $(RTL_SLICE_MODELS) || exit 1; \
	done

# ============================================================================
# Elaboration
# ============================================================================

# Macros and the clock gate cell are black boxes. The generic cell counts go
# to $(RTL_SLICE_DIR)/stat_N.txt.
rtl-slice-elab:
	mkdir -p $(RTL_SLICE_DIR)
	printf '(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule\n' \
	  > $(RTL_SLICE_DIR)/cells.v
	for count in $(RTL_SLICE_CONTEXTS); do \
	  yosys -q -l $(RTL_SLICE_DIR)/elab_$$count.log -p " \
	    read_verilog -sv $(RTL_SLICE_MACROS) $(RTL_SLICE_DIR)/cells.v; \
	    read_slang -G CTX_PER_SLICE=$$count --top rob_slice $(RTL_SLICE_FILES); \
	    synth -top rob_slice -flatten; \
	    tee -o $(RTL_SLICE_DIR)/stat_$$count.txt stat" || exit 1; \
	done
