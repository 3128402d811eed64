# APB resets across core reads

ifndef SIM_RUN
include tools/sim.mk
endif

APB_RESET_CHECK := build/checks/apb_reset
APB_RESET_UNMENDED := eco/rtl.patch eco/model.patch eco/tb.patch eco/rev3.patch eco/rev3_tb.patch
APB_RESET_FIRST_MEND := eco/rtl.patch eco/model.patch eco/tb.patch eco/rev3.patch tests/crossing/first_mend.patch \
  eco/rev3_tb.patch

# Run the apb_reset run on revision 3, which must pass, on revision 3 without its crossing mend, which must
# fail in the crossing sweep, and on revision 3 with release 1.5's mend, which must fail in the burst sweeps
check-apb-reset: rev3-sources scripts/apb_reset_crossing.sh $(APB_RESET_UNMENDED) $(APB_RESET_FIRST_MEND)
	@SIM_RUN="$(SIM_RUN)" SRC=$(REV3_SRC) WORK=$(APB_RESET_CHECK) UNMENDED_PATCHES="$(APB_RESET_UNMENDED)" \
	  FIRST_MEND_PATCHES="$(APB_RESET_FIRST_MEND)" bash scripts/apb_reset_crossing.sh
.PHONY: check-apb-reset
