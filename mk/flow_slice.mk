# ----------------------------------------------------------------------------
# flow_slice.mk  platform copy and slice layout flow
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
SLICE_DIR      := $(BUILD)/flow_slice
SLICE_STAMP    := $(SLICE_DIR)/stamp
SLICE_CONFIG   := flow/slice/config.mk
SLICE_PLATFORM := $(BUILD)/platform/asap7
SLICE_RESULTS  := $(SLICE_DIR)/results/asap7/rob_slice/base
SLICE_LOGS     := $(SLICE_DIR)/logs/asap7/rob_slice/base
SLICE_REPORTS  := $(SLICE_DIR)/reports/asap7/rob_slice/base

# Runs repeat exactly only at a fixed thread count.
SLICE_CORES    := 6

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin: without it yosys maps to DFFHQN.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
               WORK_HOME=$(abspath $(SLICE_DIR)) \
               PLATFORM_DIR=$(abspath $(SLICE_PLATFORM)) \
               NUM_CORES=$(SLICE_CORES) \
               DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_OPENROAD = PLATFORM_DIR=$(abspath $(SLICE_PLATFORM)) \
                 openroad -no_init -no_splash -exit -threads $(SLICE_CORES)

.PHONY: FORCE
FORCE:

# ============================================================================
# Platform copy
# ============================================================================

.PHONY: platform
platform: $(SLICE_PLATFORM).stamp

$(SLICE_PLATFORM).stamp: FORCE
	@$(PYTHON) scripts/make_platform.py --target $(SLICE_PLATFORM)

# ============================================================================
# Content keys
# ============================================================================

# Each stage reruns when its key changes. A key hashes the previous stage's
# key, the stage's own files and the flow settings, and is rewritten only
# when its content changes, so make's date test follows content.
SLICE_SETTINGS = $(SLICE_CORES) $(SLICE_DONT_USE) $(FLOW_HOME)

define slice_key
$(SLICE_STAMP)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) /dev/null; echo '$$(SLICE_SETTINGS)'; sha256sum $(3); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SLICE_RTL = rtl/rob_pkg.sv rtl/rob_slice.sv $(sort $(wildcard rtl/rob_slice_*.sv)) \
            rtl/rob_sram_64x256.sv rtl/rob_sram_256x32.sv rtl/rob_clock_gate.sv

$(eval $(call slice_key,synth,$(SLICE_PLATFORM).stamp,\
  $(SLICE_CONFIG) $(SLICE_RTL) constraints/rob_slice.func.sdc))
$(eval $(call slice_key,floorplan,$(SLICE_STAMP)/synth.key,\
  flow/slice/outline.tcl flow/slice/scan_swap.tcl flow/slice/pins.tcl \
  flow/slice/macros.tcl flow/slice/pdn.tcl))
$(eval $(call slice_key,gplace,$(SLICE_STAMP)/floorplan.key,flow/slice/scan_stitch.tcl))
$(eval $(call slice_key,place,$(SLICE_STAMP)/gplace.key,flow/slice/supplies.tcl))

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice-synth slice-floorplan slice-gplace slice-place

slice-synth:     $(SLICE_STAMP)/synth.done
slice-floorplan: $(SLICE_STAMP)/floorplan.done
slice-gplace:    $(SLICE_STAMP)/gplace.done
slice-place:     $(SLICE_STAMP)/place.done

$(SLICE_STAMP)/synth.done: $(SLICE_STAMP)/synth.key
	rm -f $@
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(SLICE_STAMP)/floorplan.done: $(SLICE_STAMP)/floorplan.key $(SLICE_STAMP)/synth.done
	rm -f $@
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_STAMP)/gplace.done: $(SLICE_STAMP)/gplace.key $(SLICE_STAMP)/floorplan.done
	rm -f $@
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Timing repair runs after detailed placement, and its result becomes the
# placed database that the later stages read.
$(SLICE_STAMP)/place.done: $(SLICE_STAMP)/place.key $(SLICE_STAMP)/gplace.done
	rm -f $@
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(SLICE_ORFS) do-3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	touch $@

# ============================================================================
# Withdrawn SRAM shapes
# ============================================================================

# Netlists and DEFs of both levels, as far as they have been built
WITHDRAWN_FILES ?= $(sort $(wildcard $(BUILD)/flow_*/results/asap7/*/*/*.v \
                                     $(BUILD)/flow_*/results/asap7/*/*/*.def))
WITHDRAWN_CASES := tests/cases/withdrawn

.PHONY: check-withdrawn check-withdrawn-negative
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_FILES)

# Each of these must fail: a withdrawn name in a netlist and in a DEF, no file
# at all, and a file that cannot be read. A clean netlist must pass.
check-withdrawn-negative:
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CASES)/good_netlist.v
	! $(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CASES)/bad_netlist.v
	! $(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CASES)/bad_layout.def
	! $(PYTHON) scripts/check_withdrawn.py
	! $(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_CASES)/missing.v
	@echo "check-withdrawn-negative: every bad input failed as expected"

# ============================================================================
# Cell counts against CTX_PER_SLICE
# ============================================================================

# Synthesis only, one flow variant for each value. The repository's default
# stays as committed: the value is passed to the top module here.
SLICE_CONTEXTS := 4 8 16

define slice_count
$(eval $(call slice_key,count$(1),$(SLICE_STAMP)/synth.key,))
$(SLICE_STAMP)/count$(1).done: $(SLICE_STAMP)/count$(1).key
	rm -f $$@
	$$(SLICE_ORFS) FLOW_VARIANT=ctx$(1) VERILOG_TOP_PARAMS='CTX_PER_SLICE $(1)' clean_synth
	$$(SLICE_ORFS) FLOW_VARIANT=ctx$(1) VERILOG_TOP_PARAMS='CTX_PER_SLICE $(1)' \
	  do-yosys-canonicalize do-yosys
	touch $$@
endef
$(foreach count,$(SLICE_CONTEXTS),$(eval $(call slice_count,$(count))))

.PHONY: slice-counts
slice-counts: $(foreach count,$(SLICE_CONTEXTS),$(SLICE_STAMP)/count$(count).done)
	@for count in $(SLICE_CONTEXTS); do \
	  $(PYTHON) flow/slice/cell_count.py $(SLICE_DIR)/reports/asap7/rob_slice/ctx$$count/synth_stat.txt \
	    --label "CTX_PER_SLICE $$count" || exit 1; \
	done

# ============================================================================
# CI through global placement
# ============================================================================

SLICE_CHECK := $(SLICE_DIR)/check

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply, in both modes. Shift is timed with
# scan_en free (see the shift SDC), func with it held low.
.PHONY: slice-ci
slice-ci: $(SLICE_STAMP)/gplace.done
	@mkdir -p $(SLICE_CHECK)
	@for mode in func shift; do \
	  echo "slice-ci: $$mode"; \
	  free=$$([ $$mode = shift ] && echo 1); \
	  env PLATFORM_DIR=$(abspath $(SLICE_PLATFORM)) CHECK_DIR=$(SLICE_CHECK) \
	  $${free:+ROB_SCAN_EN_FREE=1} CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/rob_slice.$$mode.sdc \
	    openroad -no_init -no_splash -exit -threads $(SLICE_CORES) flow/slice/ci_check.tcl \
	    > $(SLICE_CHECK)/ci_$$mode.log 2>&1; status=$$?; \
	  grep -E '^CHECK|not found|matches nothing|STA-0(3|4)[0-9][0-9]' $(SLICE_CHECK)/ci_$$mode.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  if grep -qE 'not found|matches nothing' $(SLICE_CHECK)/ci_$$mode.log; then \
	    echo "CHECK FAIL an SDC name matches nothing"; exit 1; fi; \
	done

# ============================================================================
# Floorplan and scan targets
# ============================================================================

SLICE_PLACED := $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-check-floorplan slice-check-floorplan-gp slice-check-floorplan-negative
slice-check-floorplan: $(SLICE_STAMP)/place.done
	openroad -python -no_splash scripts/check_floorplan.py $(SLICE_PLACED) $(SLICE_CONFIG)

# For CI, which stops at global placement: cells are not legalized there.
slice-check-floorplan-gp: $(SLICE_STAMP)/gplace.done
	openroad -python -no_splash scripts/check_floorplan.py \
	  $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_CONFIG) global

# A copy of the placed slice with one macro turned away from its channel and
# one port moved to the north edge must fail.
slice-check-floorplan-negative: $(SLICE_STAMP)/place.done
	@mkdir -p $(SLICE_CHECK)
	BAD_IN=$(SLICE_PLACED) BAD_OUT=$(SLICE_CHECK)/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan/bad_floorplan.tcl
	! openroad -python -no_splash scripts/check_floorplan.py $(SLICE_CHECK)/bad_floorplan.odb $(SLICE_CONFIG)
	@echo "slice-check-floorplan-negative: the bad floorplan failed as expected"

# ============================================================================
# Pictures
# ============================================================================

SLICE_PICTURES := $(SLICE_DIR)/pictures

$(SLICE_PICTURES)/%.png: $(SLICE_RESULTS)/%.odb flow/slice/picture.tcl flow/slice/picture.py
	@mkdir -p $(@D)
	PICTURE_ODB=$< PICTURE_BOXES=$(@:.png=.boxes) \
	  openroad -no_init -no_splash -exit flow/slice/picture.tcl > $(@:.png=.log) 2>&1
	klayout -zz -rd boxes_file=$(@:.png=.boxes) -rd png_file=$@ -rd width=450 -rd height=500 \
	  -r flow/slice/picture.py

# ============================================================================
# Early abstract
# ============================================================================

SLICE_ABSTRACT := $(SLICE_DIR)/abstract

.PHONY: slice-abstract
slice-abstract: $(SLICE_STAMP)/place.done
	@mkdir -p $(SLICE_ABSTRACT)
	@for corner in ss tt ff; do \
	  echo "slice-abstract: $$corner"; \
	  PLATFORM_DIR=$(abspath $(SLICE_PLATFORM)) ABSTRACT_CORNER=$$corner \
	  ABSTRACT_ODB=$(SLICE_PLACED) ABSTRACT_SDC=constraints/rob_slice.func.sdc \
	  ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	    openroad -no_init -no_splash -exit -threads $(SLICE_CORES) flow/slice/abstract.tcl \
	    > $(SLICE_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(SLICE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	@ls -l $(SLICE_ABSTRACT)/rob_slice.lef $(SLICE_ABSTRACT)/rob_slice_*.lib
