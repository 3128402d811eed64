# Both resets across the register crossing

ifndef SIM_RUN
include tools/sim.mk
endif

CROSSING_RESETS_CHECK := build/checks/crossing_resets
CROSSING_RESETS_FIRST_MEND := eco/rtl.patch eco/rev3.patch tests/crossing/first_mend.patch

# Sweep APB resets and short core resets across the register block's crossing, one reset across a waiting
# read and three in quick succession with reads back to back: revision 3's block must pass, revision 2's
# must return wrong values, and the first mend's, built here, must return wrong values in quick succession
check-crossing-resets: rev3-sources eco-sources scripts/crossing_resets.sh tests/crossing/apb_regs_resets_tb.sv \
  $(CROSSING_RESETS_FIRST_MEND)
	@SIM_RUN="$(SIM_RUN)" MENDED=$(REV3_SRC) UNMENDED=$(ECO_SRC) FIRST_MEND_PATCHES="$(CROSSING_RESETS_FIRST_MEND)" \
	  WORK=$(CROSSING_RESETS_CHECK) bash scripts/crossing_resets.sh
.PHONY: check-crossing-resets
