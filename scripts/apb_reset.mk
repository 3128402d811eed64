# APB reset across core reads

ifndef SIM_RUN
include tools/sim.mk
endif

APB_RESET_CHECK := build/checks/apb_reset
APB_RESET_UNMENDED := eco/rtl.patch eco/model.patch eco/tb.patch eco/rev3.patch eco/rev3_tb.patch

# Run the apb_reset run on revision 3, which must pass, and on revision 3 without its crossing mend,
# which must fail in the crossing sweep
check-apb-reset: rev3-sources scripts/apb_reset_crossing.sh $(APB_RESET_UNMENDED)
	@SIM_RUN="$(SIM_RUN)" SRC=$(REV3_SRC) WORK=$(APB_RESET_CHECK) UNMENDED_PATCHES="$(APB_RESET_UNMENDED)" \
	  bash scripts/apb_reset_crossing.sh
.PHONY: check-apb-reset
