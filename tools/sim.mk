# Simulator commands for the own checks

SIM_VERSION := poppy 2026-12-14
SIM_THREADS := 4

# Run a testbench in four states: $(call simulate,TOP,FILES,PLUSARGS,LOG)
# The simulator exits with 1 on $error or a failed assertion.
simulate = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2) $(3) > $(4) 2>&1

# Run a testbench on a netlist from X, with the cell models' timing paths and checks off
simulate_gates = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2) $(3) > $(4) 2>&1

# Compare the installed simulator with the pinned version
sim-version:
	@poppy --version | grep -q '^$(SIM_VERSION) ' || { echo "simulator: want $(SIM_VERSION), have $$(poppy --version)"; exit 1; }
	@echo "simulator: $(SIM_VERSION)"
.PHONY: sim-version

# Simulator command for scripts, the option that drops assertions, and the message of a failed one
SIM_RUN := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_NO_ASSERTIONS := --no-assert
SIM_ASSERTION_FAILED := concurrent assertion failed
