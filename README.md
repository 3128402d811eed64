# Dammam-WGE

Dammam-WGE is the block floating-point weight-gradient engine of the on-device training NPU. It takes one
step of a rank-1 update per cycle, eight activations sharing one exponent and four rows of BF16 errors
that it quantizes in 32-step blocks, accumulates the 32 products in a 4 x 8 array of 24-bit accumulators,
and adds each 256-step tile, converted to FP32, into one of 32 gradient slots that you read out on a
stream. It is hardened flat on ASAP7 at 850 MHz at the SS corner, with about 36,000 cells and nine SRAM
macros.

<img src="runs/layout.png" alt="Layout of the block" width="320">

**Status: signed off.** `make signoff` from a clean checkout of commit 937bcc2 (run R10) gave SIGNOFF
PASS, with every figure within 2% of `runs/signoff.csv`, and all six of the project's own checks passed.
`signoff/pending` is empty.

## Targets and results

Measured figures are from the whole sign-off run R09 and the project's own checks on the same layout,
with the RTL of commit 6741bfb and the scripts of commit 82ca05d. R10 rebuilt that layout from a clean
checkout and gave the same figures. Runs are described in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.176 ns (850 MHz), setup slack >= 0 | +84.6 ps | R09 |
| Scan shift at SS, `scan` | 10 ns, setup slack >= 0 | +154 ps (`core_rst_n` through the test bypass to `err_tready`, within its one-cycle bound) | R09 |
| Hold, both modes, FF | >= 0 | +7.4 ps | R09 |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (10% on macros), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes) | R09 |
| Accumulate loop | one cycle | one cycle; the worst setup path is the row 2 multiply that feeds it, +84.6 ps at SS | R09 |
| Clock insertion delay | <= 350 ps | 260.9 ps SS, 158.7 ps FF | R09, own check |
| Clock skew, registers and SRAM clock pins | <= 80 ps | 56.1 ps SS, 36.8 ps FF | R09, own check |
| Port registers from the mean arrival | <= 50 ps | 7.1 ps SS, 7.3 ps FF | R09, own check |
| SLVT share | <= 25% of instances | 7.1% | R09, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 53.9%, 1.30 (core 145.908 x 112.32 um, fixed since RTL freeze) | R09, own check |
| Static IR drop per rail, 2.5 mW per SRAM | <= 3% | 2.34% VDD, 1.94% VSS | R09 |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 chains of 804 or 805 flops and one of 50, shift simulation passes | R09, own checks |
| No unknown control output after reset | none | RTL and final netlist pass | R09, own check |
| No input reaching an output without a register, `func` | none | none, with clear and preset arcs timed | R09, flow check |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R09 |
| Cycles per tile | <= 272 | 272 | R09 |
| Cells | about 50,000 planned, at most 100,000 | 35,719 synthesized, 41,433 placed | R09 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R09 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | R09 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85.0%; the four survivors are explained in runs/ | R09 |

The workload's power at the typical corner is 67 mW, 56 mW of it the SRAM macros with 2.5 mW assumed for
each (R09). The supplies are fed at three points along each M9 strap, about 50 um apart, where the
parent's grid is expected to land.

Figures that rest on the SRAM macros' timing are estimates, because the kit ships only typical-corner
Liberty for them, which sign-off derates by 10%.

Both resets are synchronized inside the block in both directions, so each must be held low for at least
two cycles of its clock with the clock running. The specification gives the edges at which the ports
react.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants), synthesis and the layout
flow through global placement with the flow's checks, the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed DEF and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at SS |
| `make place` | Floorplan, power grid, scan flop swap, global and detailed placement, with timing reports in each mode |
| `make views` | Scan stitching, clock tree, routing, fill, ECO, and the hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make own-checks` | Clock tree, threshold-voltage share, utilization, scan chains, scan shift and four-state simulations |
| `make picture` | Picture of the placed design |

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the installed `signoff`
command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Build results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (`interface.rst`), the plan with floorplan and clocking (`plan.rst`) and the design review (`design_review.rst`) |
| `rtl/` | The RTL, one module per file, and `rtl/models/`, the simulation models of the macros and kit cells |
| `model/`, `tb/`, `tests/` | The bit-exact reference model, the testbench and the generated test cases |
| `constraints/` | Constraints for the `func` and `scan` modes and the flow's own |
| `flow/` | One script per layout stage, and the flow's settings |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the list of open items |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool |

The figures above come from run R09 (RTL of 6741bfb, scripts of 82ca05d), and CI passes at the commit that carries this README.
