# Tool commands and versions

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0

SYNTH_THREADS := 8
PNR_THREADS := 8
PNR_SIDE_THREADS := 4
EQUIV_THREADS := 8

SYNTH := gatesyn tools/synth.tcl
SYNTH_NAMES := python3 tools/register_names.py
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_SIDE := laypnr -threads $(PNR_SIDE_THREADS) -no_splash -exit
EQUIV := tools/equivalence.sh
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
FLOW_HOOKS := tools/hooks

SYNTH_FILES := tools/synth.tcl tools/register_names.py
PNR_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# Compare the installed tools with the pinned versions
tool-versions:
	@gatesyn --version | grep -q '^$(SYNTH_VERSION) ' || { echo "synthesis: want $(SYNTH_VERSION), have $$(gatesyn --version)"; exit 1; }
	@laypnr -version 2>&1 | grep -q '^$(word 2,$(PNR_VERSION)) laypnr ' || { echo "layout: want $(PNR_VERSION), have $$(laypnr -version 2>&1)"; exit 1; }
	@eqcheck --version | grep -q '^$(EQUIV_VERSION) ' || { echo "equivalence: want $(EQUIV_VERSION), have $$(eqcheck --version)"; exit 1; }
	@echo "tools: $(SYNTH_VERSION), $(PNR_VERSION), $(EQUIV_VERSION)"
.PHONY: tool-versions

# Messages that mark a constraint the synthesis tool could not apply
SYNTH_SDC_WARNING := [SDC-00

# Line that the layout tool writes at the head of each view, left out of the hand-off views
STRIP_TOOL_HEADER := sed -i -e '/generated-by: laypnr /d'
