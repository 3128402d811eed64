# Dammam-WGE build

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOOKS

TOP := dammam_wge
BUILD := build/flow
FINAL := $(BUILD)/final
SIGNOFF_CONFIG := signoff/dammam_wge.toml
RTL_FILES := $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
MODES := flow func scan

# Sign-off function checks run in CI
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.SECONDEXPANSION:
.PHONY: all synth floorplan power_grid scan global_place spares place reports flow-checks equivalence \
  signoff-function signoff-early check-floorplan check-placed check-selftest picture ci-flow ci clean FORCE \
  scan_chains clock_tree global_route detail_route fill eco route views check-final signoff \
  signoff-timing

all: place

# Stage inputs, hashed so that a stage is redone only when their content changes
COMMON := flow/settings.tcl flow/load.tcl $(PNR_FILES)
INPUTS_synth := $(RTL_FILES) constraints/flow.sdc flow/settings.tcl $(SYNTH_FILES)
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
INPUTS_eco := $(BUILD)/fill/$(TOP).odb flow/eco.tcl constraints/flow.sdc $(COMMON)

$(BUILD)/%/inputs.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

# Synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@SYNTH_DIR=$(@D) SYNTH_NETLIST=$(@D)/raw.v SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=constraints/flow.sdc $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@if grep -F '$(SYNTH_SDC_WARNING)' $(@D)/synth.log; then echo "synth: a constraint was not applied"; exit 1; fi
	@$(SYNTH_NAMES) $(@D)/raw.v $@.new > $(@D)/names.log 2>&1 || { grep FAIL $(@D)/names.log || tail -5 $(@D)/names.log; exit 1; }
	@mv $@.new $@
	@grep '^register_names: PASS' $(@D)/names.log
	@echo "synth: done, $$(grep -c ';' $@) lines of netlist"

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

# Path group reports by mode and corner, one session each: placed with estimated wires, and routed
# with the corner's extracted SPEF
define path_reports
$(BUILD)/detail_place/paths_$(1)_$(3).rpt: $(BUILD)/detail_place/$(TOP).odb constraints/$(1).sdc flow/report_paths.tcl
	@STAGE_IN=$$< SDC=constraints/$(1).sdc MODE=$(1) CORNER=$(2) REPORT=$$@.new \
	  $(PNR_SIDE) flow/report_paths.tcl > $$(@:.rpt=.log) 2>&1 || { grep FAIL $$(@:.rpt=.log) || tail -20 $$(@:.rpt=.log); exit 1; }
	@mv $$@.new $$@
	@echo "detail_place: paths $(1) $(3): $$$$(sed -n 's/^\(setup\|hold\)_ps /\1 /p' $$@ | tr '\n' ' ')"
$(FINAL)/timing/$(1)_$(3).rpt: $(BUILD)/eco/$(TOP).odb $(FINAL)/$(TOP)_$(3).spef constraints/$(1).sdc flow/report_paths.tcl
	@mkdir -p $$(@D)
	@STAGE_IN=$$< SPEF=$(FINAL)/$(TOP)_$(3).spef SDC=constraints/$(1).sdc MODE=$(1) CORNER=$(2) REPORT=$$@.new \
	  $(PNR_SIDE) flow/report_paths.tcl > $$(@:.rpt=.log) 2>&1 || { grep FAIL $$(@:.rpt=.log) || tail -20 $$(@:.rpt=.log); exit 1; }
	@mv $$@.new $$@
	@echo "final: paths $(1) $(3): $$$$(sed -n 's/^\(setup\|hold\)_ps /\1 /p' $$@ | tr '\n' ' ')"
endef
$(eval $(call path_reports,func,slow,ss))
$(eval $(call path_reports,func,fast,ff))
$(eval $(call path_reports,scan,slow,ss))
$(eval $(call path_reports,scan,fast,ff))

timing-reports: $(foreach mode,func scan,$(foreach corner,ss ff,$(FINAL)/timing/$(mode)_$(corner).rpt))
.PHONY: timing-reports

# Endpoint slacks of the flow's extraction against sign-off's, setup at SS and hold at FF, one session
# for each mode, corner and extraction. The layout and both SPEFs are read as they stand, so that the
# comparison never starts a flow stage.
CORRELATION := build/correlation
CORRELATION_ODB ?= $(BUILD)/eco/$(TOP).odb
FLOW_SPEF_slow ?= $(FINAL)/$(TOP)_ss.spef
FLOW_SPEF_fast ?= $(FINAL)/$(TOP)_ff.spef
SIGNOFF_SPEF_slow ?= build/signoff_full/parasitics/SS.spef
SIGNOFF_SPEF_fast ?= build/signoff_full/parasitics/FF.spef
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
# slacks at SS and FF, one session a corner. The layout and its SPEFs are read as they stand, so that a
# later revision's database can be named instead and no flow stage is started.
SCAN_SKEW := build/scan_skew
SCAN_SKEW_ODB ?= $(BUILD)/eco/$(TOP).odb
SCAN_SKEW_SPEF_slow ?= $(FINAL)/$(TOP)_ss.spef
SCAN_SKEW_SPEF_fast ?= $(FINAL)/$(TOP)_ff.spef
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
$(BUILD)/equivalence/pass: $(BUILD)/global_place/$(TOP).v $(RTL_FILES) $(EQUIV)
	@rm -f $@
	@EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) $< $(BUILD)/equivalence $(BUILD)/synth/stages $(RTL_FILES)
	@touch $@

# Hand-off views from the routed design after the ECO
route: $(BUILD)/eco/$(TOP).odb
views: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).lef $(FINAL)/$(TOP).v \
  $(FINAL)/$(TOP)_func.sdc $(FINAL)/$(TOP)_scan.sdc \
  $(FINAL)/$(TOP)_ss.lib $(FINAL)/$(TOP)_ff.lib $(FINAL)/$(TOP)_scan_ss.lib $(FINAL)/$(TOP)_scan_ff.lib \
  $(FINAL)/$(TOP)_ss.spef $(FINAL)/$(TOP)_ff.spef $(FINAL)/spares.tsv

$(FINAL)/$(TOP).def: $(BUILD)/eco/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/merge_gds.py flow/settings.tcl
	python3 flow/merge_gds.py --def $< --gds $@.new --settings flow/settings.tcl > $(FINAL)/merge_gds.log 2>&1 \
	  || { tail -5 $(FINAL)/merge_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^merge_gds' $(FINAL)/merge_gds.log

# Spare cells as placed, one line a cell, and a table of their clusters
$(FINAL)/spares.tsv $(FINAL)/spare_clusters.tsv &: $(FINAL)/$(TOP).def scripts/spare_report.py
	python3 scripts/spare_report.py --def $< --list $(FINAL)/spares.tsv --clusters $(FINAL)/spare_clusters.tsv

# The timing views take each mode's constraints without the port drivers, which the integrator's own
# cells replace, so that no arc counts the driver twice.
$(FINAL)/views_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Functional views extract the corner's wires; the scan views read them back
define corner_views
$(FINAL)/$(TOP)_$(2).lib $(FINAL)/$(TOP)_$(2).spef $(3) &: $(BUILD)/eco/$(TOP).odb $(FINAL)/views_func.sdc flow/views.tcl $(COMMON)
	@echo "views: $(1) corner"
	@MODE=func CORNER=$(1) STAGE_IN=$$< SDC=$(FINAL)/views_func.sdc VIEW_DIR=$(FINAL) $(PNR) flow/views.tcl \
	  > $(FINAL)/views_$(2).log 2>&1 || { tail -20 $(FINAL)/views_$(2).log; exit 1; }
	@$(STRIP_TOOL_HEADER) $(FINAL)/$(TOP)_$(2).lib $(filter %.lef,$(3))
$(FINAL)/$(TOP)_scan_$(2).lib: $(BUILD)/eco/$(TOP).odb $(FINAL)/$(TOP)_$(2).spef $(FINAL)/views_scan.sdc flow/views.tcl $(COMMON)
	@echo "views: $(1) corner, scan mode"
	@MODE=scan CORNER=$(1) STAGE_IN=$$< SDC=$(FINAL)/views_scan.sdc VIEW_DIR=$(FINAL) $(PNR) flow/views.tcl \
	  > $(FINAL)/views_scan_$(2).log 2>&1 || { tail -20 $(FINAL)/views_scan_$(2).log; exit 1; }
	@$(STRIP_TOOL_HEADER) $$@
endef
$(eval $(call corner_views,slow,ss,$(FINAL)/$(TOP).lef $(FINAL)/$(TOP).v))
$(eval $(call corner_views,fast,ff,))

# Each mode's constraints as sign-off reads them, with the budgets tied to their reference pins
$(FINAL)/$(TOP)_%.sdc: $(BUILD)/eco/$(TOP).odb constraints/%.sdc flow/mode_sdc.tcl $(COMMON)
	@mkdir -p $(@D)
	@STAGE_IN=$< SDC=constraints/$*.sdc OUT=$@ $(PNR_SIDE) flow/mode_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1 \
	  || { tail -20 $(@:.sdc=_sdc.log); exit 1; }
	@$(STRIP_TOOL_HEADER) $@
	@echo "views: $* constraints"

# Scan flops and the floorplan rules on the final layout
check-final: $(BUILD)/floorplan/$(TOP).def $(FINAL)/$(TOP).def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --legal \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(FINAL)/$(TOP).def

# Sign-off runs
SIGNOFF_JOBS := 8
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff_function

signoff-early: $(BUILD)/global_place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff_early

# Timing alone on the routed layout, between layouts
signoff-timing: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff_timing

# Power of the workload by part, from the last whole sign-off run
power-split: $(FINAL)/$(TOP).def
	python3 scripts/power_split.py --instances build/signoff_full/power/instances.tsv --def $< \
	  --limits signoff/dammam_wge.limits.toml
.PHONY: power-split

# Committed hand-off views, which sign-off holds equal to the ones just built
HANDOFF := views
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_scan_ss.lib $(TOP)_scan_ff.lib \
  $(TOP)_func.sdc $(TOP)_scan.sdc \
  $(foreach mode,func scan,$(foreach corner,ss ff,timing/$(mode)_$(corner).rpt))
handoff: views timing-reports
	@mkdir -p $(HANDOFF)/timing
	@for file in $(HANDOFF_VIEWS); do cp $(FINAL)/$$file $(HANDOFF)/$$file; done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views copied to $(HANDOFF)/"
.PHONY: handoff

# Everything from a clean checkout: layout, views, the whole sign-off, then the project's own checks
signoff: views timing-reports check-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-edge-feed || status=1; \
	exit $$status

# Static drop with the supplies fed at the strap ends alone, which the parent may choose. It is given for
# integration beside sign-off's three-point feed, and held to the same limit.
signoff-edge-feed: views
	signoff run signoff/dammam_wge_edge_feed.toml -j $(SIGNOFF_JOBS) --only ir --out build/signoff_edge_feed
.PHONY: signoff-edge-feed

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

# Floorplan picture of the final layout, at the scale of the copy in runs/
# The highlights and labels work only in a GUI session, which -gui opens offscreen.
picture: $(FINAL)/layout.png
$(FINAL)/layout.png: $(FINAL)/$(TOP).def scripts/picture.tcl flow/settings.tcl
	DEF=$< IMAGE=$@ $(PICTURE) -gui scripts/picture.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -5 $(FINAL)/picture.log; exit 1; }
	@grep '^picture:' $(FINAL)/picture.log

# Replace the committed picture only when asked
runs/layout.png: $(FINAL)/layout.png
	cp $< $@

# Timing of the Liberty views in a parent that ties out every port, one session per mode and corner, then the
# same check on broken copies. The views are read as they stand, so that a missing one fails the check
# instead of starting the flow.
LIBERTY_CHECK := build/checks/liberty
check-liberty:
	@mkdir -p $(LIBERTY_CHECK)
	@status=0; \
	for mode in func scan; do \
	  for corner in slow fast; do \
	    log=$(LIBERTY_CHECK)/$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner VIEW_DIR=$(FINAL) OUT_DIR=$(LIBERTY_CHECK) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	      $(PNR_SIDE) scripts/check_block_liberty.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(read:|check_liberty:|FAIL)' $$log || tail -5 $$log; \
	  done; \
	done; \
	PNR="$(PNR_SIDE)" VIEW_DIR=$(FINAL) WORK=$(LIBERTY_CHECK)/selftest SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  scripts/test_check_liberty.sh || status=1; \
	exit $$status
.PHONY: check-liberty

# Each own check fails once on a broken copy
check-selftest: $(BUILD)/synth/$(TOP).v $(BUILD)/floorplan/$(TOP).def $(BUILD)/global_place/$(TOP).odb \
  $(BUILD)/global_place/$(TOP).def $(BUILD)/detail_place/$(TOP).odb
	PNR="$(PNR_SIDE)" SYNTH_NAMES="$(SYNTH_NAMES)" scripts/test_checks.sh

# SRAM macro derates in every constraint file, against the kit's own corner ratios
MACRO_DERATE_SDC ?= constraints/func.sdc constraints/scan.sdc constraints/flow.sdc
check-macro-derate: scripts/macro_derate.py $(MACRO_DERATE_SDC)
	python3 scripts/macro_derate.py --check $(MACRO_DERATE_SDC)
.PHONY: check-macro-derate

# CI: every step runs, and any failure fails the whole
CI_STEPS := check-macro-derate signoff-function ci-flow equivalence signoff-early check-floorplan
ci: tool-versions
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

clean:
	rm -rf $(BUILD) build/signoff_function build/signoff_early build/signoff_timing build/signoff_full

# Revision 2: the RTL, model and testbench with eco/'s patches applied to copies, which the revision's
# sign-off configuration names
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(RTL_FILES) $(wildcard rtl/models/*.sv) model/wge_model_pkg.sv tb/wge_tb_pkg.sv \
  tb/dammam_wge_tb.sv $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco-sources: FAIL, $$patch"; exit 1; }; \
	done
	@touch $@
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
.PHONY: eco-sources

# The project's own checks
-include scripts/checks.mk

FORCE:
