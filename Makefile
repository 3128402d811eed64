# Dammam-WGE build

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOOKS

TOP := dammam_wge
ECO := build/eco
RTL_FILES := $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
# Revision 2's sources, which make eco-sources patches from the base RTL, model and testbench
ECO_SRC := $(ECO)/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Revision 3's sources: revision 2's with eco/rev3.patch on top, which gates the SRAM macros' clocks, the
# crossing mend and the testbench's added tests
REV3 := build/rev3
REV3_SRC := $(REV3)/src
REV3_RTL_FILES := $(addprefix $(REV3_SRC)/,$(RTL_FILES))

# Part
# 850 is the 850 MHz part: release 1.1's layout in build/flow, which revision 2 changes in metal alone.
# 950 is the 950 MHz part: revision 2's RTL laid out anew in build/flow_950. Each part's period stands in
# constraints/period_PART.sdc and its own flow settings in flow/part_PART.tcl. rev3 is revision 3, the 950 MHz
# part with gated SRAM clocks, laid out anew in build/flow_rev3 from revision 3's RTL.
PART ?= 850
export PART
ifeq ($(PART),850)
BUILD := build/flow
SIGNOFF_CONFIG := signoff/dammam_wge.toml
PART_LIMITS := signoff/dammam_wge.limits.toml
DESIGN_RTL := $(RTL_FILES)
SUFFIX :=
else ifeq ($(PART),950)
BUILD := build/flow_950
SIGNOFF_CONFIG := signoff/dammam_wge_950.toml
PART_LIMITS := signoff/dammam_wge_950.limits.toml
DESIGN_RTL := $(ECO_RTL_FILES)
SUFFIX := _950
else ifeq ($(PART),rev3)
BUILD := build/flow_rev3
SIGNOFF_CONFIG := signoff/dammam_wge_rev3.toml
PART_LIMITS := signoff/dammam_wge_rev3.limits.toml
# The clock tree's own targets, which keep margin for the movement seen between two 950 MHz layouts
CLOCK_SKEW_TARGET := 65
PORT_OFFSET_TARGET := 30
HOLD_BUFFER_LIMIT := 1150
DESIGN_RTL := $(REV3_RTL_FILES)
SUFFIX := _rev3
else
$(error PART is 850, 950 or rev3, not $(PART))
endif
FINAL := $(BUILD)/final
# The part's patched source tree, the target that makes it and its design file, whose core clock period
# the own simulations take. The 850 MHz part's tree is revision 2's.
ifeq ($(PART),rev3)
PART_SRC := $(REV3_SRC)
PART_SOURCES := rev3-sources
PART_DESIGN := design_rev3.json
else
PART_SRC := $(ECO_SRC)
PART_SOURCES := eco-sources
PART_DESIGN := $(if $(filter 950,$(PART)),design_950.json,eco/design.json)
endif
PERIOD_SDC := constraints/period_$(PART).sdc
PART_SETTINGS := flow/part_$(PART).tcl
# Release 1.1's layout, which revision 2's ECO starts from whichever part is built
BUILD_850 := build/flow
FINAL_850 := $(BUILD_850)/final
# The part's whole sign-off run
SIGNOFF_OUT := build/signoff$(if $(SUFFIX),$(SUFFIX),_full)
MODES := flow func scan

# Sign-off function checks run in CI. The released parts' RTL is frozen, so CI runs their benches alone
# and keeps coverage and mutants for revision 3's RTL. make signoff runs all of them on every part.
ifeq ($(PART),rev3)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
else
FUNCTION_CHECKS ?= lock,design,bench
endif

.SECONDEXPANSION:
.PHONY: all synth floorplan power_grid scan global_place spares place reports flow-checks equivalence \
  signoff-function signoff-early check-floorplan check-placed check-selftest picture ci-flow ci clean FORCE \
  scan_chains clock_tree global_route detail_route fill eco route views check-final signoff \
  signoff-timing

all: place

# Stage inputs, hashed so that a stage is redone only when their content changes
COMMON := flow/settings.tcl $(PART_SETTINGS) $(PERIOD_SDC) flow/load.tcl $(PNR_FILES)
INPUTS_synth := $(DESIGN_RTL) constraints/flow.sdc flow/settings.tcl $(PART_SETTINGS) $(PERIOD_SDC) $(SYNTH_FILES)
INPUTS_floorplan := $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/guides.tcl constraints/flow.sdc $(COMMON)
INPUTS_power_grid := $(BUILD)/floorplan/$(TOP).odb flow/power_grid.tcl $(COMMON)
INPUTS_scan := $(BUILD)/power_grid/$(TOP).odb flow/scan.tcl $(COMMON)
INPUTS_global_place := $(BUILD)/scan/$(TOP).odb flow/global_place.tcl constraints/flow.sdc $(COMMON)
INPUTS_spares := $(BUILD)/global_place/$(TOP).odb flow/spares.tcl $(COMMON)
INPUTS_detail_place := $(BUILD)/spares/$(TOP).odb flow/detail_place.tcl constraints/flow.sdc $(COMMON)
INPUTS_scan_chains := $(BUILD)/detail_place/$(TOP).odb flow/scan_chains.tcl constraints/flow.sdc $(COMMON)
INPUTS_clock_tree := $(BUILD)/scan_chains/$(TOP).odb flow/clock_tree.tcl flow/scan_order.tcl constraints/flow.sdc $(COMMON)
INPUTS_global_route := $(BUILD)/clock_tree/$(TOP).odb flow/global_route.tcl flow/decap_cells.tsv constraints/flow.sdc $(COMMON)
INPUTS_detail_route := $(BUILD)/global_route/$(TOP).odb flow/detail_route.tcl constraints/flow.sdc $(COMMON)
INPUTS_fill := $(BUILD)/detail_route/$(TOP).odb flow/fill.tcl $(COMMON)
INPUTS_eco := $(BUILD)/fill/$(TOP).odb flow/eco.tcl flow/clock_moves.tcl constraints/flow.sdc $(COMMON)

$(BUILD)/%/inputs.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

# Synthesis of the RTL files in $(1) into the target's folder
define synthesize
	@echo "synth: $(words $(1)) RTL files"
	@SYNTH_DIR=$(@D) SYNTH_NETLIST=$(@D)/raw.v SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(1)" \
	  SYNTH_SDC=constraints/flow.sdc $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@if grep -F '$(SYNTH_SDC_WARNING)' $(@D)/synth.log; then echo "synth: a constraint was not applied"; exit 1; fi
	@$(SYNTH_NAMES) $(@D)/raw.v $@.new > $(@D)/names.log 2>&1 || { grep FAIL $(@D)/names.log || tail -5 $(@D)/names.log; exit 1; }
	@mv $@.new $@
	@grep '^register_names: PASS' $(@D)/names.log
	@echo "synth: done, $$(grep -c ';' $@) lines of netlist"
endef

synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(DESIGN_RTL))

# Layout stages, each from the checkpoint before it
define layout_stage
$(1): $(BUILD)/$(1)/$(TOP).odb
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "$(1): running"
	@STAGE_IN=$(BUILD)/$(2)/$(TOP).$(3) NETLIST=$(BUILD)/synth/$(TOP).v STAGE_DIR=$(BUILD)/$(1) \
	  $(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@echo "$(1): done"
$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/$(TOP).odb ;
endef
$(eval $(call layout_stage,floorplan,synth,v))
$(eval $(call layout_stage,power_grid,floorplan,odb))
$(eval $(call layout_stage,scan,power_grid,odb))
$(eval $(call layout_stage,global_place,scan,odb))
$(eval $(call layout_stage,spares,global_place,odb))
$(eval $(call layout_stage,detail_place,spares,odb))
$(eval $(call layout_stage,scan_chains,detail_place,odb))
$(eval $(call layout_stage,clock_tree,scan_chains,odb))
$(eval $(call layout_stage,global_route,clock_tree,odb))
$(eval $(call layout_stage,detail_route,global_route,odb))
$(eval $(call layout_stage,fill,detail_route,odb))
$(eval $(call layout_stage,eco,fill,odb))
$(BUILD)/global_place/$(TOP).v $(BUILD)/detail_place/$(TOP).v: %.v: %.odb ;
$(BUILD)/scan_chains/chains.tsv $(BUILD)/scan_chains/order.tsv: $(BUILD)/scan_chains/$(TOP).odb ;
$(BUILD)/clock_tree/chains.tsv $(BUILD)/clock_tree/order.tsv: $(BUILD)/clock_tree/$(TOP).odb ;

# Timing at SS in every mode, two sessions side by side
define timing_report
$(BUILD)/%/timing_$(1).rpt: $(BUILD)/%/$(TOP).odb constraints/$(1).sdc flow/report_timing.tcl
	@STAGE_IN=$$< SDC=constraints/$(1).sdc MODE=$(1) REPORT=$$@ \
	  $(PNR_SIDE) flow/report_timing.tcl > $$(@:.rpt=.log) 2>&1 || { tail -20 $$(@:.rpt=.log); exit 1; }
	@echo "$$*: $(1): $$$$(sed -n 's/_ps / /p' $$@ | tr '\n' ' ')"
endef
$(foreach mode,$(MODES),$(eval $(call timing_report,$(mode))))

# Path group reports of the placed design by mode and corner, one session each, with estimated wires
define placed_paths
$(BUILD)/detail_place/paths_$(1)_$(3).rpt: $(BUILD)/detail_place/$(TOP).odb constraints/$(1).sdc flow/report_paths.tcl
	@STAGE_IN=$$< SDC=constraints/$(1).sdc MODE=$(1) CORNER=$(2) REPORT=$$@.new \
	  $(PNR_SIDE) flow/report_paths.tcl > $$(@:.rpt=.log) 2>&1 || { grep FAIL $$(@:.rpt=.log) || tail -20 $$(@:.rpt=.log); exit 1; }
	@mv $$@.new $$@
	@echo "detail_place: paths $(1) $(3): $$$$(sed -n 's/^\(setup\|hold\)_ps /\1 /p' $$@ | tr '\n' ' ')"
endef
$(eval $(call placed_paths,func,slow,ss))
$(eval $(call placed_paths,func,fast,ff))
$(eval $(call placed_paths,scan,slow,ss))
$(eval $(call placed_paths,scan,fast,ff))

# Endpoint slacks of the flow's extraction against sign-off's, setup at SS and hold at FF, one session
# for each mode, corner and extraction. The layout and both SPEFs are read as they stand, so that the
# comparison never starts a flow stage.
CORRELATION := build/correlation$(SUFFIX)
CORRELATION_ODB ?= $(BUILD)/eco/$(TOP).odb
FLOW_SPEF_slow ?= $(FINAL)/$(TOP)_ss.spef
FLOW_SPEF_fast ?= $(FINAL)/$(TOP)_ff.spef
SIGNOFF_SPEF_slow ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_fast ?= $(SIGNOFF_OUT)/parasitics/FF.spef
correlation: flow/correlate.tcl scripts/correlation.py
	@for file in $(CORRELATION_ODB) $(FLOW_SPEF_slow) $(FLOW_SPEF_fast) $(SIGNOFF_SPEF_slow) $(SIGNOFF_SPEF_fast); do \
	  [ -f $$file ] || { echo "correlation: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(CORRELATION)
	@start=$$(date +%s); \
	for mode in func scan; do \
	  for corner in slow fast; do \
	    for extraction in flow signoff; do \
	      case $$extraction$$corner in \
	        flowslow) spef=$(FLOW_SPEF_slow) ;; flowfast) spef=$(FLOW_SPEF_fast) ;; \
	        signoffslow) spef=$(SIGNOFF_SPEF_slow) ;; signofffast) spef=$(SIGNOFF_SPEF_fast) ;; \
	      esac; \
	      log=$(CORRELATION)/$${mode}_$${corner}_$$extraction.log; \
	      STAGE_IN=$(CORRELATION_ODB) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner EXTRACTION=$$extraction \
	        SPEF=$$spef OUT_DIR=$(CORRELATION) $(PNR_SIDE) flow/correlate.tcl > $$log 2>&1 \
	        || { grep FAIL $$log || tail -20 $$log; exit 1; }; \
	      grep '^correlate: .* endpoints' $$log; \
	    done; \
	  done; \
	done; \
	python3 scripts/correlation.py --dir $(CORRELATION) --out $(CORRELATION)/summary.txt || exit 1; \
	echo "correlation: $$(( $$(date +%s) - start )) s"

# The summary fails on a missing, cut or unpaired input, and the session on a SPEF that lacks a net
correlation-selftest: scripts/correlation.py scripts/test_correlation.sh flow/correlate.tcl
	@PNR="$(PNR_SIDE)" CORRELATION_ODB=$(CORRELATION_ODB) SIGNOFF_SPEF=$(SIGNOFF_SPEF_slow) scripts/test_correlation.sh
.PHONY: correlation correlation-selftest

# Skew between the core_clk and apb_clk pins that the scan-mode crossings allow, from the worst crossing
# slacks at SS and FF on sign-off's extraction, one session a corner. The layout and its SPEFs are read as
# they stand, so that a later revision's database can be named instead and no flow stage is started.
SCAN_SKEW ?= build/scan_skew$(SUFFIX)
SCAN_SKEW_ODB ?= $(BUILD)/eco/$(TOP).odb
SCAN_SKEW_SPEF_slow ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SCAN_SKEW_SPEF_fast ?= $(SIGNOFF_OUT)/parasitics/FF.spef
SCAN_SKEW_SDC ?= constraints/scan.sdc
scan-skew: flow/scan_skew.tcl scripts/scan_skew.py
	@for file in $(SCAN_SKEW_ODB) $(SCAN_SKEW_SPEF_slow) $(SCAN_SKEW_SPEF_fast) $(SCAN_SKEW_SDC); do \
	  [ -f $$file ] || { echo "scan-skew: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(SCAN_SKEW)
	@rm -f $(SCAN_SKEW)/scan_ss.tsv $(SCAN_SKEW)/scan_ff.tsv
	@start=$$(date +%s); \
	for corner in slow fast; do \
	  case $$corner in slow) spef=$(SCAN_SKEW_SPEF_slow) ;; fast) spef=$(SCAN_SKEW_SPEF_fast) ;; esac; \
	  log=$(SCAN_SKEW)/scan_$$corner.log; \
	  STAGE_IN=$(SCAN_SKEW_ODB) SPEF=$$spef SDC=$(SCAN_SKEW_SDC) CORNER=$$corner OUT_DIR=$(SCAN_SKEW) \
	    $(PNR_SIDE) flow/scan_skew.tcl > $$log 2>&1 || { grep FAIL $$log || tail -20 $$log; exit 1; }; \
	  grep '^scan_skew: .* sdc ' $$log; \
	done; \
	python3 scripts/scan_skew.py --dir $(SCAN_SKEW) --out $(SCAN_SKEW)/summary.txt || exit 1; \
	echo "scan-skew: $$(( $$(date +%s) - start )) s"

# The derivation fails on a missing, cut or short corner table, and the session on an empty crossing
scan-skew-selftest: scripts/scan_skew.py scripts/test_scan_skew.sh flow/scan_skew.tcl
	@PNR="$(PNR_SIDE)" SCAN_SKEW_ODB=$(SCAN_SKEW_ODB) SCAN_SKEW_SPEF=$(SCAN_SKEW_SPEF_fast) scripts/test_scan_skew.sh
.PHONY: scan-skew scan-skew-selftest

place: $(BUILD)/detail_place/$(TOP).odb reports $(BUILD)/detail_place/paths_func_ss.rpt \
  $(BUILD)/detail_place/check_layout.rpt check-placed
reports: $(foreach stage,global_place detail_place,$(foreach mode,$(MODES),$(BUILD)/$(stage)/timing_$(mode).rpt))

# Flow checks on the placed design: legal macros, joined supplies, constraints that match, no
# unconstrained endpoint in functional mode
flow-checks: $(BUILD)/global_place/check_layout.rpt $(foreach mode,$(MODES),$(BUILD)/global_place/check_sdc_$(mode).rpt)
$(BUILD)/%/check_layout.rpt: $(BUILD)/%/$(TOP).odb flow/check_layout.tcl
	@STAGE_IN=$< LEGAL=$(if $(filter detail_place,$*),1,0) REPORT=$@.new $(PNR_SIDE) flow/check_layout.tcl \
	  > $(@:.rpt=.log) 2>&1 || { grep FAIL $@.new; tail -5 $(@:.rpt=.log); exit 1; }
	@echo "$*: check_layout: $$(grep -c PASS $@.new) passed"
	@mv $@.new $@
$(BUILD)/global_place/check_sdc_%.rpt: $(BUILD)/global_place/$(TOP).odb constraints/%.sdc flow/check_sdc.tcl
	@STAGE_IN=$< SDC=constraints/$*.sdc CHECK_ENDPOINTS=$(if $(filter func,$*),1,0) REPORT=$@.new \
	  $(PNR_SIDE) flow/check_sdc.tcl > $(@:.rpt=.log) 2>&1 || { grep FAIL $@.new; tail -5 $(@:.rpt=.log); exit 1; }
	@sed 's/^/check_sdc $*: /' $@.new
	@mv $@.new $@

ci-flow: flow-checks $(foreach mode,$(MODES),$(BUILD)/global_place/timing_$(mode).rpt)

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/pass
$(BUILD)/equivalence/pass: $(BUILD)/global_place/$(TOP).v $(DESIGN_RTL) $(EQUIV)
	@rm -f $@
	@EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) $< $(BUILD)/equivalence $(BUILD)/synth/stages $(DESIGN_RTL)
	@touch $@

# Equivalence of the final netlist with the RTL
final-equivalence: $(BUILD)/equivalence_final/pass
$(BUILD)/equivalence_final/pass: $(FINAL)/$(TOP).v $(DESIGN_RTL) $(EQUIV)
	@rm -f $@
	@EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) $< $(BUILD)/equivalence_final $(BUILD)/synth/stages $(DESIGN_RTL)
	@touch $@
.PHONY: final-equivalence

# Routed design after the ECO
route: $(BUILD)/eco/$(TOP).odb

# Functional views extract the corner's wires; the scan views read them back
define corner_views
$(2)/$(TOP)_$(4).lib $(2)/$(TOP)_$(4).spef $(5) &: $(1)/$(TOP).odb $(2)/views_func.sdc flow/views.tcl \
  flow/lef_windows.py $(COMMON)
	@echo "views: $(2), $(3) corner"
	@MODE=func CORNER=$(3) STAGE_IN=$$< SDC=$(2)/views_func.sdc VIEW_DIR=$(2) $(PNR) flow/views.tcl \
	  > $(2)/views_$(4).log 2>&1 || { tail -20 $(2)/views_$(4).log; exit 1; }
	@$(STRIP_TOOL_HEADER) $(2)/$(TOP)_$(4).lib $(filter %.lef,$(5))
$(2)/$(TOP)_scan_$(4).lib: $(1)/$(TOP).odb $(2)/$(TOP)_$(4).spef $(2)/views_scan.sdc flow/views.tcl $(COMMON)
	@echo "views: $(2), $(3) corner, scan mode"
	@MODE=scan CORNER=$(3) STAGE_IN=$$< SDC=$(2)/views_scan.sdc VIEW_DIR=$(2) $(PNR) flow/views.tcl \
	  > $(2)/views_scan_$(4).log 2>&1 || { tail -20 $(2)/views_scan_$(4).log; exit 1; }
	@$(STRIP_TOOL_HEADER) $$@
endef

# Each mode's constraints as sign-off reads them at one corner, with the corner's macro derates and the
# budgets tied to their reference pins
define mode_sdc
$(2)/$(TOP)_$(3)_$(5).sdc: $(1)/$(TOP).odb constraints/$(3).sdc flow/mode_sdc.tcl $(COMMON)
	@mkdir -p $$(@D)
	@STAGE_IN=$$< SDC=constraints/$(3).sdc CORNER=$(4) OUT=$$@.new $(PNR_SIDE) flow/mode_sdc.tcl \
	  > $$(@:.sdc=_sdc.log) 2>&1 || { tail -20 $$(@:.sdc=_sdc.log); exit 1; }
	@$(STRIP_TOOL_HEADER) $$@.new
	@mv $$@.new $$@
	@echo "views: $(2), $(3) constraints at $(5)"
endef

# Path group reports of the routed design by mode and corner, one session each, with the corner's
# extracted SPEF
define routed_paths
$(2)/timing/$(3)_$(5).rpt: $(1)/$(TOP).odb $(2)/$(TOP)_$(5).spef constraints/$(3).sdc flow/report_paths.tcl
	@mkdir -p $$(@D)
	@STAGE_IN=$$< SPEF=$(2)/$(TOP)_$(5).spef SDC=constraints/$(3).sdc MODE=$(3) CORNER=$(4) REPORT=$$@.new \
	  $(PNR_SIDE) flow/report_paths.tcl > $$(@:.rpt=.log) 2>&1 || { grep FAIL $$(@:.rpt=.log) || tail -20 $$(@:.rpt=.log); exit 1; }
	@mv $$@.new $$@
	@echo "$(2): paths $(3) $(5): $$$$(sed -n 's/^\(setup\|hold\)_ps /\1 /p' $$@ | tr '\n' ' ')"
endef

# Views and routed reports of one layout: the routed database's folder, the view folder, and the names
# of the two targets
define layout_views
$(3): $(2)/$(TOP).def $(2)/$(TOP).gds $(2)/$(TOP).lef $(2)/$(TOP).v \
  $(foreach mode,func scan,$(foreach corner,ss ff,$(2)/$(TOP)_$(mode)_$(corner).sdc)) \
  $(2)/$(TOP)_ss.lib $(2)/$(TOP)_ff.lib $(2)/$(TOP)_scan_ss.lib $(2)/$(TOP)_scan_ff.lib \
  $(2)/$(TOP)_ss.spef $(2)/$(TOP)_ff.spef $(2)/spares.tsv
$(4): $(foreach mode,func scan,$(foreach corner,ss ff,$(2)/timing/$(mode)_$(corner).rpt))
.PHONY: $(3) $(4)

$(2)/$(TOP).def: $(1)/$(TOP).def
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(TOP).gds: $(2)/$(TOP).def flow/merge_gds.py flow/settings.tcl
	python3 flow/merge_gds.py --def $$< --gds $$@.new --settings flow/settings.tcl > $(2)/merge_gds.log 2>&1 \
	  || { tail -5 $(2)/merge_gds.log; exit 1; }
	@mv $$@.new $$@
	@grep '^merge_gds' $(2)/merge_gds.log

# Spare cells as placed, one line a cell, and a table of their clusters
$(2)/spares.tsv $(2)/spare_clusters.tsv &: $(2)/$(TOP).def scripts/spare_report.py
	python3 scripts/spare_report.py --def $$< --list $(2)/spares.tsv --clusters $(2)/spare_clusters.tsv

# The timing views take each mode's constraints without the port drivers, which the integrator's own
# cells replace, so that no arc counts the driver twice.
$(2)/views_%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$$(eval $$(call corner_views,$(1),$(2),slow,ss,$(2)/$(TOP).lef $(2)/$(TOP).v))
$$(eval $$(call corner_views,$(1),$(2),fast,ff,))
$$(eval $$(call mode_sdc,$(1),$(2),func,slow,ss))
$$(eval $$(call mode_sdc,$(1),$(2),func,fast,ff))
$$(eval $$(call mode_sdc,$(1),$(2),scan,slow,ss))
$$(eval $$(call mode_sdc,$(1),$(2),scan,fast,ff))
$$(eval $$(call routed_paths,$(1),$(2),func,slow,ss))
$$(eval $$(call routed_paths,$(1),$(2),func,fast,ff))
$$(eval $$(call routed_paths,$(1),$(2),scan,slow,ss))
$$(eval $$(call routed_paths,$(1),$(2),scan,fast,ff))
endef

# Release 1.1, and revision 2, whose metal-only ECO leaves its database, DEF and netlist in $(ECO)/layout
$(eval $(call layout_views,$(BUILD)/eco,$(FINAL),views,timing-reports))
ifeq ($(PART),850)
$(eval $(call layout_views,$(ECO)/layout,$(ECO)/final,eco-views,eco-timing-reports))
endif

# Scan flops and the floorplan rules on the final layout
check-final: $(BUILD)/floorplan/$(TOP).def $(FINAL)/$(TOP).def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --legal \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(FINAL)/$(TOP).def

# Sign-off runs
SIGNOFF_JOBS := 8
signoff-function: $(PART_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff_function$(SUFFIX)

signoff-early: $(BUILD)/global_place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff_early$(SUFFIX)

# Timing alone on the routed layout, between layouts
signoff-timing: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff_timing$(SUFFIX)

# Power of the workload by part and by macro, from the part's last whole sign-off run unless POWER_RUN
# and POWER_DEF name another, with the assumed macro power of the part's own limits
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(FINAL)/$(TOP).def
power-split:
	python3 scripts/power_split.py --instances $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) \
	  --limits $(PART_LIMITS)
.PHONY: power-split

# Threshold-voltage flavours by region and hold buffers by what they feed, on the part's final layout,
# for the tables of the plan
region-report:
	python3 scripts/vt_by_region.py --def $(FINAL)/$(TOP).def --netlist $(FINAL)/$(TOP).v
	python3 scripts/hold_buffer_sources.py --netlist $(FINAL)/$(TOP).v
.PHONY: region-report

# Committed hand-off views, which sign-off holds equal to the ones just built: revision 2's in views/,
# the 950 MHz part's in views_950/ and revision 3's in views_rev3/. No part commits its netlist, GDS or
# SPEFs, which make views builds.
ifeq ($(PART),850)
HANDOFF := views
HANDOFF_FROM := $(ECO)/final
handoff: eco-views eco-timing-reports
else
HANDOFF := views$(SUFFIX)
HANDOFF_FROM := $(FINAL)
handoff: views timing-reports
endif
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_scan_ss.lib $(TOP)_scan_ff.lib \
  $(foreach mode,func scan,$(foreach corner,ss ff,$(TOP)_$(mode)_$(corner).sdc timing/$(mode)_$(corner).rpt))
# The 950 MHz parts' folders also hold the spare lists. Their scan-mode skew comes from sign-off's
# extraction and is copied from the last make scan-skew when present.
ifneq ($(PART),850)
HANDOFF_VIEWS += spares.tsv spare_clusters.tsv
endif
handoff:
	@mkdir -p $(HANDOFF)/timing
	@for file in $(HANDOFF_VIEWS); do cp $(HANDOFF_FROM)/$$file $(HANDOFF)/$$file; done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views copied from $(HANDOFF_FROM)/ to $(HANDOFF)/"
	@if [ "$(PART)" != 850 ] && [ -f $(SCAN_SKEW)/summary.txt ]; then \
	  cp $(SCAN_SKEW)/summary.txt $(HANDOFF)/scan_skew.txt; echo "handoff: $(HANDOFF)/scan_skew.txt from $(SCAN_SKEW)"; fi
.PHONY: handoff

# Every part from a clean checkout, side by side: release 1.1 and revision 2 in one lane, since
# revision 2's ECO starts from release 1.1's layout, and the 950 MHz part and revision 3 in lanes of
# their own. The layout keeps its pinned threads in every lane, so that each rebuilds to its record, and
# the sign-off runs share the rest. The patched sources and the cell models, which two lanes read, are
# made first, so that no two lanes write them at once. Each lane's log is build/signoff_lane_PART.log.
SIGNOFF_LANES := 850 950 rev3
SIGNOFF_LANE_JOBS := 4
ifeq ($(PART),850)
signoff: eco-sources rev3-sources $$(CELL_MODELS)
	@mkdir -p build
	@lanes=""; \
	for part in $(SIGNOFF_LANES); do \
	  $(MAKE) --no-print-directory PART=$$part SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) signoff-part \
	    > build/signoff_lane_$$part.log 2>&1 & \
	  lanes="$$lanes $$part:$$!"; \
	  echo "signoff: PART=$$part started, its log is build/signoff_lane_$$part.log"; \
	done; \
	status=0; \
	for lane in $$lanes; do \
	  if wait $${lane#*:}; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "signoff: PART=$${lane%%:*} ended, $$result"; \
	done; \
	for lane in $$lanes; do \
	  echo "signoff: PART=$${lane%%:*}, final lines"; \
	  grep -E '^(SIGNOFF |own-checks: |check-[a-z0-9.-]+: |check_record: PASS|check_record: FAIL|clear_cover: |readout|gating|scan-skew: |signoff-part: )' \
	    build/signoff_lane_$${lane%%:*}.log; \
	done; \
	exit $$status
else
signoff: signoff-part
endif

# One lane: release 1.1 and revision 2, whose layouts, views, whole sign-off and own checks are held to
# their records, and the readout mutant of revision 2's sweep at both periods. The two sign-off runs go
# side by side, since both read layouts that are already built.
ifeq ($(PART),850)
signoff-part: views timing-reports check-final eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_full > build/signoff_full.log 2>&1 & full=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_rev2 > build/signoff_rev2.log 2>&1 & rev2=$$!; \
	wait $$full || status=1; \
	wait $$rev2 || status=1; \
	cat build/signoff_full.log build/signoff_rev2.log; \
	for step in check-release-1.1 check-release-1.2 own-checks eco-own-checks clear-cover readout-mutant readout-mutant-selftest \
	  rerouted-nets check-liberty check-pin-access scan-skew scan-skew-rev2 signoff-edge-feed; do \
	  case $$step in \
	    check-liberty) $(MAKE) --no-print-directory check-liberty LIBERTY_VIEWS=$(FINAL) LIBERTY_CHECK=build/checks/liberty_1.1 \
	      && $(MAKE) --no-print-directory check-liberty ;; \
	    scan-skew-rev2) $(MAKE) --no-print-directory scan-skew SCAN_SKEW=build/scan_skew_rev2 SCAN_SKEW_ODB=$(ECO)/layout/$(TOP).odb \
	      SCAN_SKEW_SPEF_slow=build/signoff_rev2/parasitics/SS.spef SCAN_SKEW_SPEF_fast=build/signoff_rev2/parasitics/FF.spef ;; \
	    *) $(MAKE) --no-print-directory $$step ;; \
	  esac || { status=1; echo "signoff-part: $$step FAIL"; }; \
	done; \
	echo "signoff-part: PART=$(PART) $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
else
# One lane: a 950 MHz part's layout, views and whole sign-off, then the project's own checks on it. The
# scan-mode skew comes from sign-off's extraction, so it is held to its committed copy after the run.
PART_STEPS_950 := check-release-1.3
PART_STEPS_rev3 := check-gating check-apb-reset check-crossing-resets check-unloaded final-equivalence
signoff-part: views timing-reports check-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	for step in $(PART_STEPS_$(PART)) own-checks clear-cover check-liberty check-pin-access scan-skew \
	  check-scan-skew-view check-pins signoff-edge-feed; do \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "signoff-part: $$step FAIL"; }; \
	done; \
	echo "signoff-part: PART=$(PART) $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
endif
.PHONY: signoff-part

# Static drop with the supplies fed at the strap ends alone, which the parent may choose. It is given for
# integration beside sign-off's three-point feed, and held to the same limit.
ifeq ($(PART),850)
signoff-edge-feed: views eco-views
	signoff run signoff/dammam_wge_edge_feed.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff_edge_feed
	signoff run signoff/dammam_wge_edge_feed.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff_rev2_edge_feed \
	  -D layout=$(ECO) -D design=eco/design.json
else
signoff-edge-feed: views
	signoff run signoff/dammam_wge_edge_feed.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff_edge_feed$(SUFFIX) \
	  -D layout=$(BUILD) -D design=$(PART_DESIGN) -D limits=$(PART_LIMITS)
endif
.PHONY: signoff-edge-feed

# Every pin of a 950 MHz part's committed abstract against revision 2's, so that a parent keeps its
# pins, then the same on broken copies
check-pins:
	python3 scripts/compare_pins.py --reference views/$(TOP).lef --lef $(HANDOFF)/$(TOP).lef
	REFERENCE=views/$(TOP).lef LEF=$(HANDOFF)/$(TOP).lef WORK=build/checks/compare_pins$(SUFFIX) scripts/test_compare_pins.sh
.PHONY: check-pins

# The scan-mode skew that the committed views give against the one just derived
check-scan-skew-view:
	@for file in $(SCAN_SKEW)/summary.txt $(HANDOFF)/scan_skew.txt; do \
	  [ -f $$file ] || { echo "check-scan-skew-view: FAIL, no $$file"; exit 1; }; \
	done
	@cmp $(SCAN_SKEW)/summary.txt $(HANDOFF)/scan_skew.txt || { echo "check-scan-skew-view: FAIL, $(HANDOFF)/scan_skew.txt differs"; exit 1; }
	@echo "check-scan-skew-view: PASS, $(HANDOFF)/scan_skew.txt equals $(SCAN_SKEW)/summary.txt"
.PHONY: check-scan-skew-view

# Release 1.1's database, layout, netlist and parasitics, rebuilt here, against the checksums in its record
check-release-1.1: $(BUILD)/eco/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v \
  $(FINAL)/$(TOP)_ss.spef $(FINAL)/$(TOP)_ff.spef
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/runs/release-1.1.sha256
	@echo "check-release-1.1: PASS"
.PHONY: check-release-1.1

# Cells of the part's final netlist that drive nothing, spares aside, then the check on small netlists
UNLOADED_ALLOW ?= 0
check-unloaded:
	python3 scripts/check_unloaded.py --netlist $(FINAL)/$(TOP).v --allow $(UNLOADED_ALLOW)
	WORK=build/checks/unloaded$(SUFFIX) scripts/test_check_unloaded.sh
.PHONY: check-unloaded

# Revision 2's hand-off files against release 1.2's record, and the 950 MHz part's against release 1.3's,
# then the check on broken copies. The files are read as they stand, so that no stage starts.
check-release-1.2:
	python3 scripts/check_record.py --record runs/release-1.2.sha256 --dir $(ECO)
	WORK=build/checks/record_1.2 scripts/test_check_record.sh
check-release-1.3:
	python3 scripts/check_record.py --record runs/release-1.3.sha256 --dir build/flow_950/final
	WORK=build/checks/record_1.3 scripts/test_check_record.sh
.PHONY: check-release-1.2 check-release-1.3

# Floorplan and scan targets
check-floorplan: $(BUILD)/floorplan/$(TOP).def $(BUILD)/global_place/$(TOP).def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/global_place/$(TOP).def

check-placed: $(BUILD)/floorplan/$(TOP).def $(BUILD)/detail_place/$(TOP).def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --legal \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/detail_place/$(TOP).def

# Decap capacitance of each kit cell, from an AC run of its extracted netlist, into the table that the decap
# step reads. The table is committed, so run this only when the kit's netlists or models change.
DECAP_CELLS := $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_R)
decap-table:
	python3 scripts/decap_capacitance.py --cells $(DECAP_CELLS) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --out flow/decap_cells.tsv
.PHONY: decap-table

ifeq ($(PART),850)
# Floorplan picture of revision 2's layout, with the ECO's spares and wires, at the scale of the copy in
# runs/
picture: $(ECO)/final/layout.png
$(ECO)/final/layout.png: $(ECO)/final/$(TOP).def $(ECO)/plan/edits.tcl scripts/picture.tcl flow/settings.tcl
	DEF=$< IMAGE=$@ ECO_NETS="$$(sed -n 's/^set eco_nets {\(.*\)}$$/\1/p' $(ECO)/plan/edits.tcl | tr -d '{}')" \
	  $(PICTURE) -gui scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
	@grep '^picture:' $(@D)/picture.log

# Replace the committed picture only when asked
runs/layout.png: $(ECO)/final/layout.png
	cp $< $@
else
# Floorplan picture of a 950 MHz part's layout, at the scale of the copy in runs/
picture: $(FINAL)/layout.png
$(FINAL)/layout.png: $(FINAL)/$(TOP).def scripts/picture.tcl flow/settings.tcl
	DEF=$< IMAGE=$@ ECO_NETS= $(PICTURE) -gui scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
	@grep '^picture:' $(@D)/picture.log

# Replace the committed picture only when asked
runs/layout$(SUFFIX).png: $(FINAL)/layout.png
	cp $< $@
endif

# Timing of the Liberty views in a parent that ties out every port, one session per mode and corner, then the
# same check on broken copies. The views are read as they stand, so that a missing one fails the check
# instead of starting the flow.
LIBERTY_CHECK ?= build/checks/liberty$(SUFFIX)
# The unused inputs come from the settings that both sign-off configurations share
SIGNOFF_COMMON := signoff/dammam_wge_common.toml
# Revision 2 by default, whose views are the ones handed off
LIBERTY_VIEWS ?= $(HANDOFF_FROM)
check-liberty:
	@mkdir -p $(LIBERTY_CHECK)
	@status=0; \
	for mode in func scan; do \
	  for corner in slow fast; do \
	    log=$(LIBERTY_CHECK)/$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner VIEW_DIR=$(LIBERTY_VIEWS) OUT_DIR=$(LIBERTY_CHECK) SIGNOFF_CONFIG=$(SIGNOFF_COMMON) \
	      $(PNR_SIDE) scripts/check_block_liberty.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(read:|check_liberty:|FAIL)' $$log || tail -5 $$log; \
	  done; \
	done; \
	PNR="$(PNR_SIDE)" VIEW_DIR=$(LIBERTY_VIEWS) WORK=$(LIBERTY_CHECK)/selftest SIGNOFF_CONFIG=$(SIGNOFF_COMMON) \
	  scripts/test_check_liberty.sh || status=1; \
	exit $$status
.PHONY: check-liberty

# Pin access and detailed routing to every signal pin of the abstract, placed as a fixed block in a parent
# with one port for each pin, then the same on a copy with one pin moved under the obstruction
PIN_ACCESS_LEF ?= $(HANDOFF)/$(TOP).lef
check-pin-access:
	PNR="$(PNR_SIDE)" BLOCK_LEF=$(PIN_ACCESS_LEF) WORK_DIR=build/checks/pin_access$(SUFFIX) scripts/check_pin_access.sh
.PHONY: check-pin-access

# Each own check fails once on a broken copy
check-selftest: $(BUILD)/synth/$(TOP).v $(BUILD)/floorplan/$(TOP).def $(BUILD)/global_place/$(TOP).odb \
  $(BUILD)/global_place/$(TOP).def $(BUILD)/detail_place/$(TOP).odb
	PNR="$(PNR_SIDE)" SYNTH_NAMES="$(SYNTH_NAMES)" scripts/test_checks.sh

# SRAM macro derates in every constraint file and committed hand-off SDC, against the kit's own corner
# ratios
MACRO_DERATE_SDC ?= constraints/func.sdc constraints/scan.sdc constraints/flow.sdc
MACRO_DERATE_VIEWS ?= $(foreach mode,func scan,$(foreach corner,ss ff,$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
check-macro-derate: scripts/macro_derate.py $(MACRO_DERATE_SDC) $(MACRO_DERATE_VIEWS)
	python3 scripts/macro_derate.py --check $(MACRO_DERATE_SDC) --views $(MACRO_DERATE_VIEWS)
.PHONY: check-macro-derate

# CI: every step runs, and any failure fails the whole
# Revision 3 is covered in full. Of the released parts, whose RTL and layouts are frozen, CI keeps the
# benches and the checks of the committed views, and make signoff runs the rest.
CI_STEPS_850 := check-macro-derate eco-signoff-function readout-mutant readout-mutant-selftest
CI_STEPS_950 := check-macro-derate check-pins
CI_STEPS_rev3 := check-macro-derate check-pins signoff-function check-gating check-apb-reset check-crossing-resets clear-cover \
  ci-flow equivalence \
  signoff-early check-floorplan
ci: tool-versions
	@failed=""; \
	for step in $(foreach part,850 950 rev3,$(addprefix $(part):,$(CI_STEPS_$(part)))); do \
	  echo "ci: PART=$${step%%:*} $${step#*:}"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory PART=$${step%%:*} $${step#*:} || failed="$$failed PART=$$step"; \
	  echo "ci: PART=$${step%%:*} $${step#*:} took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

clean:
	rm -rf $(BUILD) build/signoff_function$(SUFFIX) build/signoff_early$(SUFFIX) build/signoff_timing$(SUFFIX) \
	  $(SIGNOFF_OUT)

# Revision 2: the RTL, model and testbench with eco/'s patches applied to copies, which the revision's
# sign-off configuration names
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
# Revision 3: revision 2's patches, then eco/rev3.patch, the crossing mend and the testbench's added tests
REV3_PATCHES := $(ECO_PATCHES) eco/rev3.patch eco/rev3_crossing.patch eco/rev3_tb.patch

# Copies of the sources with patches applied: the target's name, the folder and the patches
define patched_sources
$(1): $(2)/patched
$(2)/patched: $(RTL_FILES) $(wildcard rtl/models/*.sv) model/wge_model_pkg.sv tb/wge_tb_pkg.sv \
  tb/dammam_wge_tb.sv $(3)
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl model tb $(2)/
	@for patch in $(3); do \
	  patch -s -p1 -d $(2) --no-backup-if-mismatch < $$$$patch || { echo "$(1): FAIL, $$$$patch"; exit 1; }; \
	done
	@touch $$@
	@echo "$(1): $(words $(3)) patches applied in $(2)"
$(addprefix $(2)/,$(RTL_FILES)): $(2)/patched ;
.PHONY: $(1)
endef
$(eval $(call patched_sources,eco-sources,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call patched_sources,rev3-sources,$(REV3_SRC),$(REV3_PATCHES)))

# Revision 2's synthesis, ECO and views are made from release 1.1's layout, in the 850 MHz part's
# session alone
ifeq ($(PART),850)

# Revision 2's RTL synthesized as release 1.1's was, which its sign-off compares the layout with
$(ECO)/synth/inputs.sha256: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(INPUTS_synth)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco synth: inputs changed"; fi
eco-synth: $(ECO)/synth/$(TOP).v
$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha256
	$(call synthesize,$(ECO_RTL_FILES))
.PHONY: eco-synth

# Revision 2's layout: the plan maps the change onto release 1.1's spare cells and proves it on random
# patterns against revision 2's synthesis, then the ECO applies it to release 1.1's routed database
# and routes the nets that it touched
ECO_PLAN_INPUTS := eco/plan.py eco/netsim.py scripts/netlist.py $(BUILD)/eco/$(TOP).v $(BUILD)/eco/$(TOP).def \
  $(FINAL)/spares.tsv $(ECO)/synth/$(TOP).v $(BUILD)/clock_tree/order.tsv
ECO_LAYOUT_INPUTS := $(ECO)/plan/edits.tcl eco/eco.tcl $(BUILD)/eco/$(TOP).odb constraints/flow.sdc $(COMMON)
$(ECO)/plan/inputs.sha256: $(ECO_PLAN_INPUTS) FORCE
$(ECO)/layout/inputs.sha256: $(ECO_LAYOUT_INPUTS) FORCE
$(ECO)/plan/inputs.sha256 $(ECO)/layout/inputs.sha256:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco $(notdir $(@D)): inputs changed"; fi

$(ECO)/plan/edits.tcl $(ECO)/plan/spares_used.tsv $(ECO)/plan/order.tsv &: $(ECO)/plan/inputs.sha256
	@python3 eco/plan.py --netlist $(BUILD)/eco/$(TOP).v --def $(BUILD)/eco/$(TOP).def --spares $(FINAL)/spares.tsv \
	  --reference $(ECO)/synth/$(TOP).v --order $(BUILD)/clock_tree/order.tsv --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --edits $(ECO)/plan/edits.tcl --report $(ECO)/plan/spares_used.tsv --order-out $(ECO)/plan/order.tsv \
	  > $(ECO)/plan/plan.log 2>&1 || { tail -20 $(ECO)/plan/plan.log; exit 1; }
	@grep -E 'spares used|match revision|PASS' $(ECO)/plan/plan.log

eco-layout: $(ECO)/layout/$(TOP).odb
$(ECO)/layout/$(TOP).odb: $(ECO)/layout/inputs.sha256
	@echo "eco: routing revision 2 on release 1.1's layout"
	@ECO_DIR=$(@D) BASE_ODB=$(BUILD)/eco/$(TOP).odb ECO_EDITS=$(ECO)/plan/edits.tcl \
	  $(PNR) eco/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep '^eco:' $(@D)/eco.log
$(ECO)/layout/$(TOP).def $(ECO)/layout/$(TOP).v: $(ECO)/layout/$(TOP).odb ;
.PHONY: eco-layout

# Revision 2 from release 1.1's routed database, with its views and routed reports
ECO_SIGNOFF_CONFIG := signoff/dammam_wge_rev2.toml
eco: eco-layout eco-views eco-timing-reports
.PHONY: eco

# Revision 2's function checks, which CI runs on the patched copies
eco-signoff-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_rev2_function
.PHONY: eco-signoff-function

# The project's own checks on revision 2's layout and RTL
eco-own-checks: eco-views eco-timing-reports $(ECO)/plan/spares_used.tsv
	@$(MAKE) --no-print-directory own-checks CHECK_ODB=$(ECO)/layout/$(TOP).odb CHECK_DEF=$(ECO)/final/$(TOP).def \
	  CHECK_NETLIST=$(ECO)/final/$(TOP).v CHECK_OUT=build/checks/rev2 XPROP_RTL="$(ECO_RTL_FILES)" \
	  FINAL_DIR=$(ECO)/final SPARES_IN_USE=$(ECO)/plan/spares_used.tsv
.PHONY: eco-own-checks

# Nets whose wiring revision 2's ECO changed, against its plan, with every clock net held to release 1.1's
# wiring, then the same check on broken copies. The DEFs are read as they stand, so that no stage starts.
REROUTED := build/checks/rerouted
rerouted-nets: scripts/rerouted_nets.py scripts/test_rerouted_nets.sh
	@for file in $(FINAL)/$(TOP).def $(ECO)/final/$(TOP).def $(ECO)/plan/edits.tcl; do \
	  [ -f $$file ] || { echo "rerouted-nets: FAIL, no $$file"; exit 1; }; \
	done
	python3 scripts/rerouted_nets.py --before $(FINAL)/$(TOP).def --after $(ECO)/final/$(TOP).def \
	  --plan $(ECO)/plan/edits.tcl --out $(REROUTED)/rerouted.tsv --max 50
	WORK_DIR=$(REROUTED)/selftest scripts/test_rerouted_nets.sh
.PHONY: rerouted-nets

endif

# The project's own checks
-include scripts/checks.mk
-include scripts/gating.mk
-include scripts/readout.mk
-include scripts/apb_reset.mk
-include scripts/crossing_resets.mk

FORCE:
