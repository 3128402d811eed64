# Both resets across a waiting core read

ifndef SIM_RUN
include tools/sim.mk
endif

CROSSING_RESETS_CHECK := build/checks/crossing_resets

# Sweep an APB reset and a short core reset across a waiting core read on revision 3's register block,
# which must pass, and on revision 2's, which must return wrong values
check-crossing-resets: rev3-sources eco-sources scripts/crossing_resets.sh tests/crossing/apb_regs_resets_tb.sv
	@SIM_RUN="$(SIM_RUN)" MENDED=$(REV3_SRC) UNMENDED=$(ECO_SRC) WORK=$(CROSSING_RESETS_CHECK) \
	  bash scripts/crossing_resets.sh
.PHONY: check-crossing-resets
