# Macro clock gating of revision 3

ifndef SIM_RUN
include tools/sim.mk
endif

GATING := build/checks/gating

# Hold every gated macro clock pin to its port's accesses on the workload and a stall run, and see
# the check fail on both mutants
check-gating: rev3-sources scripts/check_gating.sh
	@SIM_RUN="$(SIM_RUN)" SIM_NO_ASSERTIONS="$(SIM_NO_ASSERTIONS)" SIM_ASSERTION_FAILED="$(SIM_ASSERTION_FAILED)" \
	  SRC=$(REV3_SRC) WORK=$(GATING) bash scripts/check_gating.sh
.PHONY: check-gating
