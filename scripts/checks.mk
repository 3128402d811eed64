# Own checks of the targets that sign-off does not measure

include tools/sim.mk

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS := build/checks
CHECK_OUT ?= $(CHECKS)$(SUFFIX)
CHECK_TIMEOUT := 1800

# Layout under check: the database after the ECO with the hand-off DEF and netlist, or one stage's
# own files when CHECK_DIR names its folder
ifdef CHECK_DIR
CHECK_ODB ?= $(CHECK_DIR)/dammam_wge.odb
CHECK_DEF ?= $(CHECK_DIR)/dammam_wge.def
CHECK_NETLIST ?= $(CHECK_DIR)/dammam_wge.v
else
CHECK_ODB ?= $(BUILD)/eco/dammam_wge.odb
CHECK_DEF ?= $(FINAL)/dammam_wge.def
CHECK_NETLIST ?= $(FINAL)/dammam_wge.v
endif
FLOORPLAN_DEF ?= $(BUILD)/floorplan/dammam_wge.def
FINAL_DIR := $(FINAL)
NAME_FILES ?= $(FINAL_DIR)/dammam_wge_ss.spef $(FINAL_DIR)/dammam_wge_ff.spef \
  $(foreach mode,func scan,$(foreach corner,ss ff,$(FINAL_DIR)/dammam_wge_$(mode)_$(corner).sdc $(FINAL_DIR)/timing/$(mode)_$(corner).rpt))
CLOCK_CORNERS := ss ff

# Simulation sources
XPROP_RTL ?= $(DESIGN_RTL)
RTL_MODELS := $(wildcard rtl/models/*.sv)
MACRO_MODELS := $(wildcard rtl/models/fake*.sv)
CELL_MODELS := $(CHECKS)/models/cells.v
SCAN_TABLE ?=
# Spares that an ECO put to use, which count as functional flops
SPARES_IN_USE ?=

# Core clock period of a design file, which fails unless there is exactly one and it is positive
core_period = python3 -c 'import json, sys; [period] = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] \
  if clock["port"] == "core_clk"]; sys.exit(1) if not period > 0 else print(period)' $(1) 2>/dev/null

# Stop when an input is missing. The layout's files are not made from here, so that a check never
# starts a flow stage.
require = for file in $(1); do [ -f $$file ] || { echo "$@: FAIL, no $$file"; exit 1; }; done

OWN_CHECKS := check-clock-tree check-vt-share check-utilization check-scan-chains check-scan-shift check-hold-buffers \
  check-xprop check-names
.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Run every check, and fail if any fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Clock tree at each corner, one session a corner, against the part's own skew and port register
# targets where it sets them
CLOCK_SKEW_TARGET ?=
PORT_OFFSET_TARGET ?=
check-clock-tree: scripts/check_clock_tree.tcl
	@$(call require,$(CHECK_ODB))
	@mkdir -p $(CHECK_OUT)/clock_tree
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "clock_tree $$corner: $(CHECK_ODB)"; \
	  CORNER=$$corner CHECK_LAYOUT=$(CHECK_ODB) REPORT=$(CHECK_OUT)/clock_tree/$$corner.rpt \
	    SKEW_TARGET=$(CLOCK_SKEW_TARGET) PORT_OFFSET_TARGET=$(PORT_OFFSET_TARGET) \
	    timeout $(CHECK_TIMEOUT) $(PNR_SIDE) scripts/check_clock_tree.tcl \
	    > $(CHECK_OUT)/clock_tree/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep '^clock_tree' $(CHECK_OUT)/clock_tree/$$corner.log || tail -5 $(CHECK_OUT)/clock_tree/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clock-tree: FAIL at$$failed"; exit 1; fi

# Threshold voltage share of the standard cells
check-vt-share: scripts/check_vt_share.py
	@$(call require,$(CHECK_DEF))
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_vt_share.py --def $(CHECK_DEF)

# Starting utilization and aspect, and the final utilization
check-utilization: scripts/check_utilization.py scripts/check_floorplan.py
	@$(call require,$(FLOORPLAN_DEF) $(CHECK_DEF))
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_utilization.py --settings flow/settings.tcl \
	  --floorplan $(FLOORPLAN_DEF) --final $(CHECK_DEF)

# Scan chains traced through the netlist
check-scan-chains: scripts/check_scan_chains.py scripts/netlist.py
	@$(call require,$(CHECK_NETLIST))
	@mkdir -p $(CHECK_OUT)/scan_chains
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_scan_chains.py --netlist $(CHECK_NETLIST) \
	  --table $(CHECK_OUT)/scan_chains/chains.tsv --order $(CHECK_OUT)/scan_chains/order.tsv \
	  $(if $(SPARES_IN_USE),--spares-in-use $(SPARES_IN_USE))

# Hold buffers by the pin they feed, against the target for the whole netlist
HOLD_BUFFER_LIMIT ?= 1500
check-hold-buffers: scripts/count_hold_buffers.py scripts/netlist.py
	@$(call require,$(CHECK_NETLIST))
	@timeout $(CHECK_TIMEOUT) python3 scripts/count_hold_buffers.py --netlist $(CHECK_NETLIST) --limit $(HOLD_BUFFER_LIMIT)

# Instance and net names of the netlist, the DEF, the parasitics, the mode constraints and the reports
check-names: scripts/check_names.py
	@$(call require,$(CHECK_NETLIST) $(CHECK_DEF) $(NAME_FILES))
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_names.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  --text $(NAME_FILES)

# Cell models in every flavor
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# Shift a pattern through every chain of the netlist
# The chain lengths and inversions come from tracing the same netlist, unless SCAN_TABLE names
# another table. Only the table is used here: check-scan-chains gives the tracing's verdict.
check-scan-shift: $(CELL_MODELS) tests/scan/scan_shift_tb.sv scripts/check_scan_chains.py
	@$(call require,$(CHECK_NETLIST) $(SCAN_TABLE))
	@mkdir -p $(CHECK_OUT)/scan_shift
	@table=$(SCAN_TABLE); \
	if [ -z "$$table" ]; then \
	  table=$(CHECK_OUT)/scan_shift/chains.tsv; \
	  timeout $(CHECK_TIMEOUT) python3 scripts/check_scan_chains.py --netlist $(CHECK_NETLIST) \
	    --table $$table --order $(CHECK_OUT)/scan_shift/order.tsv $(if $(SPARES_IN_USE),--spares-in-use $(SPARES_IN_USE)) \
	    > $(CHECK_OUT)/scan_shift/trace.log 2>&1; \
	fi; \
	echo "scan_shift: $(CHECK_NETLIST), $$(($$(wc -l < $$table) - 1)) chains in $$table"; \
	plusargs=$$(awk 'NR > 1 { printf "+chain%d_length=%d +chain%d_inverting=%d ", $$1, $$2, $$1, $$3 }' $$table); \
	status=0; \
	timeout $(CHECK_TIMEOUT) $(call simulate_gates,scan_shift_tb,tests/scan/scan_shift_tb.sv $(CELL_MODELS) \
	  $(MACRO_MODELS) $(CHECK_NETLIST),$$plusargs,$(CHECK_OUT)/scan_shift/sim.log) || status=$$?; \
	grep '^scan_shift' $(CHECK_OUT)/scan_shift/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(CHECK_OUT)/scan_shift/sim.log; then \
	  tail -3 $(CHECK_OUT)/scan_shift/sim.log; echo "check-scan-shift: FAIL"; exit 1; fi

# Four-state reset simulation of the RTL and of the netlist at the part's core period
XPROP_DESIGN ?= $(PART_DESIGN)
check-xprop: $(XPROP_RTL) $(CELL_MODELS) tests/xprop/xprop_tb.sv
	@$(call require,$(CHECK_NETLIST) $(XPROP_DESIGN))
	@mkdir -p $(CHECK_OUT)/xprop
	@period=$$($(call core_period,$(XPROP_DESIGN))) \
	  || { echo "check-xprop: FAIL, no core_clk period in '$(XPROP_DESIGN)'"; exit 1; }; \
	echo "xprop: core_clk $$period ns from $(XPROP_DESIGN)"; \
	echo "xprop rtl: $(words $(XPROP_RTL)) files"; \
	rtl=ok; \
	timeout $(CHECK_TIMEOUT) $(call simulate,xprop_tb,tests/xprop/xprop_tb.sv $(RTL_MODELS) $(XPROP_RTL),+period_ns=$$period,$(CHECK_OUT)/xprop/rtl.log) \
	  || rtl=failed; \
	grep -q '^xprop: PASS' $(CHECK_OUT)/xprop/rtl.log || rtl=failed; \
	grep '^xprop' $(CHECK_OUT)/xprop/rtl.log | sed 's/^xprop/xprop rtl/'; \
	echo "xprop netlist: $(CHECK_NETLIST)"; \
	netlist=ok; \
	timeout $(CHECK_TIMEOUT) $(call simulate_gates,xprop_tb,tests/xprop/xprop_tb.sv $(CELL_MODELS) $(MACRO_MODELS) \
	  $(CHECK_NETLIST),+period_ns=$$period,$(CHECK_OUT)/xprop/netlist.log) || netlist=failed; \
	grep -q '^xprop: PASS' $(CHECK_OUT)/xprop/netlist.log || netlist=failed; \
	grep '^xprop' $(CHECK_OUT)/xprop/netlist.log | sed 's/^xprop/xprop netlist/'; \
	if [ $$rtl != ok ] || [ $$netlist != ok ]; then \
	  [ $$rtl = ok ] || tail -2 $(CHECK_OUT)/xprop/rtl.log | sed 's/^/xprop rtl log: /'; \
	  [ $$netlist = ok ] || tail -2 $(CHECK_OUT)/xprop/netlist.log | sed 's/^/xprop netlist log: /'; \
	  echo "check-xprop: FAIL, rtl $$rtl, netlist $$netlist"; exit 1; fi

# Saturation against CLEAR in the part's register map at its core period: the CLEAR sweep with a probe that
# counts the cycles in which a saturation meets a CLEAR, a run without the sweep that must fail the count, and
# the mutant in which CLEAR wins
clear-cover: $(PART_SOURCES) scripts/clear_cover.sh tests/clear_cover/clear_cover_probe.sv tests/clear_cover/clear_wins.patch
	@SIM_RUN="$(SIM_RUN)" SIM_NO_ASSERTIONS="$(SIM_NO_ASSERTIONS)" SIM_ASSERTION_FAILED="$(SIM_ASSERTION_FAILED)" \
	  SRC=$(PART_SRC) DESIGN_FILE=$(PART_DESIGN) WORK=$(CHECKS)/clear_cover$(SUFFIX) scripts/clear_cover.sh
.PHONY: clear-cover

# Each check fails once on a broken copy of its input
own-checks-selftest:
	@$(call require,$(CHECK_ODB) $(CHECK_DEF) $(CHECK_NETLIST) $(FLOORPLAN_DEF))
	@CHECKS_MAKE="$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE)" PNR="$(PNR_SIDE)" WORK=$(CHECKS)/selftest \
	  CHECK_ODB=$(CHECK_ODB) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  RTL_FILES="$(RTL_FILES)" scripts/test_own_checks.sh
