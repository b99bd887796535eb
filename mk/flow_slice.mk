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

# Runs repeat exactly only at a fixed thread count. The ECO runs while
# nothing else does, so it has a count of its own, which only its key holds.
# Detailed route also runs alone in make signoff, at 14 threads: from the
# same global route it wrote the same database, byte for byte, as at six
# threads, in 58 minutes against 84 (schedule_1), so its key does not hold
# the count.
SLICE_CORES       := 6
SLICE_ROUTE_CORES := 14
ECO_CORES         := 14

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin: without it yosys maps to DFFHQN.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own steps run one at a time, also under a parallel make.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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
# key, the stage's own files, its sections of the config and the flow
# settings, and is rewritten only when its content changes, so make's date
# test follows content and a stage restarts only from what changed.
SLICE_SETTINGS = $(SLICE_CORES) $(SLICE_DONT_USE) $(FLOW_HOME)

# Lines of the config under the ruled titles named in |...|
slice_sections = awk -v want='$(1)' 'BEGIN { title = "preamble" } /^\# =+$$/ { ruler = 1; next } ruler && /^\# / { title = substr($$0, 3) } { ruler = 0 } index(want, "|" title "|")' $(SLICE_CONFIG)

define slice_key
$(SLICE_STAMP)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) /dev/null; echo '$$(SLICE_SETTINGS)'$(5); sha256sum $(3) /dev/null; $$(call slice_sections,$(4)); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SLICE_RTL = rtl/rob_pkg.sv rtl/rob_slice.sv $(sort $(wildcard rtl/rob_slice_*.sv)) \
            rtl/rob_sram_64x256.sv rtl/rob_sram_256x32.sv rtl/rob_clock_gate.sv

$(eval $(call slice_key,synth,$(SLICE_PLATFORM).stamp,\
  $(SLICE_RTL) constraints/rob_slice.func.sdc,|preamble|Synthesis|Macros and corners|))
$(eval $(call slice_key,floorplan,$(SLICE_STAMP)/synth.key,\
  flow/slice/outline.tcl flow/slice/scan_swap.tcl flow/slice/pins.tcl \
  flow/slice/macros.tcl flow/slice/pdn.tcl,|Floorplan|))
$(eval $(call slice_key,gplace,$(SLICE_STAMP)/floorplan.key,flow/slice/scan_stitch.tcl,|Placement|))
$(eval $(call slice_key,place,$(SLICE_STAMP)/gplace.key,flow/slice/supplies.tcl,))
$(eval $(call slice_key,cts,$(SLICE_STAMP)/place.key,\
  flow/slice/cts_pre.tcl flow/slice/cts_post.tcl,|Clock tree|))
$(eval $(call slice_key,grt,$(SLICE_STAMP)/cts.key,,|Routing|))
$(eval $(call slice_key,route,$(SLICE_STAMP)/grt.key,,|Detailed routing|))
$(eval $(call slice_key,final,$(SLICE_STAMP)/route.key,,))

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice-synth slice-floorplan slice-gplace slice-place slice-cts slice-grt \
        slice-route slice-final

slice-synth:     $(SLICE_STAMP)/synth.done
slice-floorplan: $(SLICE_STAMP)/floorplan.done
slice-gplace:    $(SLICE_STAMP)/gplace.done
slice-place:     $(SLICE_STAMP)/place.done
slice-cts:       $(SLICE_STAMP)/cts.done
slice-grt:       $(SLICE_STAMP)/grt.done
slice-route:     $(SLICE_STAMP)/route.done
slice-final:     $(SLICE_STAMP)/final.done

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

$(SLICE_STAMP)/cts.done: $(SLICE_STAMP)/cts.key $(SLICE_STAMP)/place.done
	rm -f $@
	$(SLICE_ORFS) do-cts
	touch $@

$(SLICE_STAMP)/grt.done: $(SLICE_STAMP)/grt.key $(SLICE_STAMP)/cts.done
	rm -f $@
	$(SLICE_ORFS) do-5_1_grt
	touch $@

$(SLICE_STAMP)/route.done: $(SLICE_STAMP)/route.key $(SLICE_STAMP)/grt.done
	rm -f $@
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Fill, the final database, netlist and report, then the GDS
$(SLICE_STAMP)/final.done: $(SLICE_STAMP)/final.key $(SLICE_STAMP)/route.done
	rm -f $@
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ORFS) do-gds
	touch $@

# ============================================================================
# ECO on the routed slice
# ============================================================================

# The ECO is a flow variant of the slice's own, and every view of the slice
# is taken from it.
SLICE_ECO_RESULTS := $(SLICE_DIR)/results/asap7/rob_slice/eco
SLICE_ECO_LOGS    := $(SLICE_DIR)/logs/asap7/rob_slice/eco

SLICE_ECO_ORFS = $(SLICE_ORFS) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco

$(eval $(call slice_key,eco,$(SLICE_STAMP)/final.key,\
  flow/slice/eco.tcl flow/slice/constraints_built.tcl flow/slice/supplies.tcl,|ECO|,; echo 'eco cores $(ECO_CORES)'))

.PHONY: slice-eco
slice-eco: $(SLICE_STAMP)/eco.done
	@grep -E '^ECO(:| time)' $(SLICE_ECO_LOGS)/6_0_eco.log

$(SLICE_STAMP)/eco.done: $(SLICE_STAMP)/eco.key $(SLICE_STAMP)/final.done
	rm -f $@ $(SLICE_ECO_RESULTS)/6_1_fill.odb
	@mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb  $(SLICE_ECO_RESULTS)/6_0_eco.odb
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/6_0_eco.spef
	echo '# stand-in, eco.tcl reads the SDC on the extracted parasitics' > $(SLICE_ECO_RESULTS)/5_route.sdc
	cp $(SLICE_RESULTS)/1_2_yosys.v  $(SLICE_ECO_RESULTS)/1_2_yosys.v
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ECO_ORFS) do-gds
	touch $@

# ============================================================================
# Views
# ============================================================================

SLICE_VIEWS   := $(BUILD)/views
SLICE_FINAL   := $(SLICE_ECO_RESULTS)/6_final.odb
SLICE_CORNERS := ss tt ff
SLICE_MODES   := func shift

$(eval $(call slice_key,views,$(SLICE_STAMP)/eco.key,\
  flow/slice/views.tcl flow/slice/slew_tables.py constraints/rob_slice.func.sdc constraints/rob_slice.shift.sdc,))

# The kit has one set of extraction rules, so every corner's SPEF is the
# final report's extraction. Each timing model is written in a session of its
# own with one corner and one mode loaded, from the SDC without its driving
# cell. Functional models keep the names that the top reads.
$(SLICE_STAMP)/views.done: $(SLICE_STAMP)/views.key $(SLICE_STAMP)/eco.done
	rm -f $@
	@mkdir -p $(SLICE_VIEWS) $(SLICE_DIR)/views
	for corner in $(SLICE_CORNERS); do \
	  cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_VIEWS)/rob_slice_$$corner.spef; \
	  for mode in $(SLICE_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_ODB=$(SLICE_FINAL) \
	    VIEW_SPEF=$(SLICE_VIEWS)/rob_slice_$$corner.spef \
	    VIEW_SDC=constraints/rob_slice.$$mode.sdc VIEW_DIR=$(SLICE_VIEWS) \
	      $(SLICE_OPENROAD) flow/slice/views.tcl > $(SLICE_DIR)/views/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(SLICE_DIR)/views/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_VIEWS)/rob_slice.gds
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/rob_slice.v
	cp constraints/rob_slice.func.sdc $(SLICE_VIEWS)/rob_slice.sdc
	cp constraints/rob_slice.shift.sdc $(SLICE_VIEWS)/rob_slice_shift.sdc
	touch $@

.PHONY: slice-views
slice-views: $(SLICE_STAMP)/views.done
	@ls -l $(addprefix $(SLICE_VIEWS)/rob_slice,.lef .gds .v .sdc _shift.sdc \
	  $(foreach corner,$(SLICE_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef))

all: slice-views

# ============================================================================
# Views before the ECO
# ============================================================================

# The top's flow runs up to detailed route on the views of the routed slice
# before its ECO, so that it starts while the slice's ECO, views and sign-off
# run. The ECO changes only cells and wiring inside the slice: the abstract,
# which blocks every layer it uses, and the pins stay the same, and the top's
# ECO stage reads the final views and stops if the abstract differs. Only the
# functional models are written.
SLICE_BASE_VIEWS := $(SLICE_DIR)/views_base

$(eval $(call slice_key,base_views,$(SLICE_STAMP)/final.key,\
  flow/slice/views.tcl flow/slice/slew_tables.py constraints/rob_slice.func.sdc,))

$(SLICE_STAMP)/base_views.done: $(SLICE_STAMP)/base_views.key $(SLICE_STAMP)/final.done
	rm -f $@
	@mkdir -p $(SLICE_BASE_VIEWS) $(SLICE_DIR)/views
	for corner in $(SLICE_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_MODE=func VIEW_ODB=$(SLICE_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/rob_slice.func.sdc VIEW_DIR=$(SLICE_BASE_VIEWS) \
	    $(SLICE_OPENROAD) flow/slice/views.tcl > $(SLICE_DIR)/views/base_func_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/views/base_func_$$corner.log; exit 1; }; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BASE_VIEWS)/rob_slice.gds
	touch $@

.PHONY: slice-base-views
slice-base-views: $(SLICE_STAMP)/base_views.done
	@ls -l $(addprefix $(SLICE_BASE_VIEWS)/rob_slice,.lef .gds \
	  $(foreach corner,$(SLICE_CORNERS),_$(corner).lib))

# ============================================================================
# Placed slack
# ============================================================================

# Functional view at SS and FF, and the flow's view (scan_en free) at SS
.PHONY: slice-report-place
slice-report-place: $(SLICE_STAMP)/place.done
	@mkdir -p $(SLICE_DIR)/place
	@for run in ss:func ff:func ss:flow; do \
	  corner=$${run%:*}; view=$${run#*:}; \
	  REPORT_CORNER=$$corner REPORT_VIEW=$$view REPORT_ODB=$(SLICE_PLACED) \
	  REPORT_SDC=constraints/rob_slice.func.sdc \
	    $(SLICE_OPENROAD) flow/slice/report_place.tcl > $(SLICE_DIR)/place/$${corner}_$$view.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/place/$${corner}_$$view.log; exit 1; }; \
	  grep -E '^(corner|worst slack|tns|cells)' $(SLICE_DIR)/place/$${corner}_$$view.log; \
	done

# ============================================================================
# Clock tree report
# ============================================================================

# Latency at the registers' and the SRAMs' clock pins, one session a corner.
# After routing the final SPEF is read, before it the placement estimate.
SLICE_CLOCK_ODB ?= $(SLICE_FINAL)

.PHONY: slice-clock-report
slice-clock-report:
	@mkdir -p $(SLICE_DIR)/clock
	@for corner in $(SLICE_CORNERS); do \
	  spef=$(SLICE_VIEWS)/rob_slice_$$corner.spef; \
	  [ "$(SLICE_CLOCK_ODB)" = "$(SLICE_FINAL)" ] && [ -f $$spef ] || spef=; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(SLICE_CLOCK_ODB) CLOCK_SPEF=$$spef \
	  CLOCK_SDC=constraints/rob_slice.func.sdc \
	    $(SLICE_OPENROAD) flow/slice/clock_report.tcl > $(SLICE_DIR)/clock/$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/clock/$$corner.log; exit 1; }; \
	  grep -E '^(clock|branch)' $(SLICE_DIR)/clock/$$corner.log; \
	done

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
# illegal macro or an unconnected supply, in both modes, with each mode's
# constraints read as sign-off reads them: scan_en free in shift, held low in
# func.
.PHONY: slice-ci
slice-ci: $(SLICE_STAMP)/gplace.done
	@mkdir -p $(SLICE_CHECK)
	@for mode in func shift; do \
	  echo "slice-ci: $$mode"; \
	  env -u ROB_SCAN_EN_FREE PLATFORM_DIR=$(abspath $(SLICE_PLATFORM)) CHECK_DIR=$(SLICE_CHECK) \
	  CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/rob_slice.$$mode.sdc \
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

# ============================================================================
# Outline figures
# ============================================================================

# Standard-cell and macro area of the repaired slice, the outline that 56%
# utilization gives, and the top outline that follows with 10 um channels
.PHONY: slice-outline-figures
slice-outline-figures: $(SLICE_STAMP)/eco.done
	OUTLINE_ODB=$(SLICE_FINAL) OUTLINE_STRIP=40 OUTLINE_CHANNEL=10 OUTLINE_SPINE=60 \
	  $(SLICE_OPENROAD) flow/slice/outline_figures.tcl | grep '^figure'
