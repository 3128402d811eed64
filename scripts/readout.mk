# READOUT across the end of the drain

ifndef SIM_RUN
include tools/sim.mk
endif

READOUT_CHECK := build/checks/readout

# Run the readout test at both core periods with seeds 1 and 2, on revision 2's RTL and on the mutant that
# holds pipeline_busy low, which every run must catch
readout-mutant: eco-sources scripts/readout_sweep_mutant.sh tests/readout/pipeline_busy_low.patch
	@SIM_RUN="$(SIM_RUN)" SIM_NO_ASSERTIONS="$(SIM_NO_ASSERTIONS)" SRC=$(ECO_SRC) WORK=$(READOUT_CHECK) \
	  bash scripts/readout_sweep_mutant.sh

# See the check fail on a mutant that changes only a comment
readout-mutant-selftest: eco-sources scripts/readout_sweep_mutant.sh tests/readout/comment_only.patch
	@mkdir -p $(READOUT_CHECK)
	@SIM_RUN="$(SIM_RUN)" SIM_NO_ASSERTIONS="$(SIM_NO_ASSERTIONS)" SRC=$(ECO_SRC) WORK=$(READOUT_CHECK)/selftest \
	  READOUT_MUTANT=tests/readout/comment_only.patch bash scripts/readout_sweep_mutant.sh \
	  > $(READOUT_CHECK)/selftest.log 2>&1; status=$$?; cat $(READOUT_CHECK)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^readout_sweep: FAIL, .*mutant comment_only survives' $(READOUT_CHECK)/selftest.log; then \
	  echo "readout-mutant-selftest: PASS, the check fails when the mutant survives"; \
	else \
	  echo "readout-mutant-selftest: FAIL, the check did not fail on a surviving mutant"; exit 1; \
	fi
.PHONY: readout-mutant readout-mutant-selftest
