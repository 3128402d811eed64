# Dammam-WGE

Dammam-WGE is the block floating-point weight-gradient engine of the on-device training NPU. It takes one
step of a rank-1 update per cycle, eight activations sharing one exponent and four rows of BF16 errors
that it quantizes in 32-step blocks, accumulates the 32 products in a 4 x 8 array of 24-bit accumulators,
and adds each 256-step tile, converted to FP32, into one of 32 gradient slots that you read out on a
stream. It is hardened flat on ASAP7 at 850 MHz at the SS corner, with about 36,000 cells and nine SRAM
macros.

<img src="runs/layout.png" alt="Layout of the block" width="320">

**Status: not signed off.** The whole sign-off passes every check but `record`, whose reference figures
in `runs/signoff.csv` have not been written yet (listed in `signoff/pending`). In run R08, at the commit
that ends each scan chain on a reset register, all six of the project's own checks pass as well, the
four-state simulation of the final netlist included. The table below gives the figures of R06.

## Targets and results

Measured figures are from the whole sign-off run R06 and the project's own checks on the same layout,
at RTL and scripts of commit 4c1b185, except where the run column says otherwise. Runs are described in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.176 ns (850 MHz), setup slack >= 0 | +37.2 ps | R06 |
| Scan shift at SS, `scan` | 10 ns, setup slack >= 0 | +279 ps | R06 |
| Hold, both modes, FF | >= 0 | +7.1 ps | R06 |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (10% on macros), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes) | R06 |
| Accumulate loop | one cycle | one cycle; it is the worst setup path, +37.2 ps at SS | R06 |
| Clock insertion delay | <= 350 ps | 252 ps SS, 156 ps FF | R06, own check |
| Clock skew, registers and SRAM clock pins | <= 80 ps | 57.7 ps SS, 42.0 ps FF | R06, own check |
| Port registers from the mean arrival | <= 50 ps | 22.6 ps SS, 14.8 ps FF | R06, own check |
| SLVT share | <= 25% of instances | 5.6% | R06, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 54.0%, 1.30 (core 145.9 x 112.3 um) | CI, own check |
| Static IR drop per rail, 2.5 mW per SRAM | <= 3% | 2.34% VDD, 1.94% VSS | R06 |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 x 804 + 46 flops, shift simulation passes | R06, own checks |
| No unknown control output after reset | none | RTL and final netlist pass | R08, own check |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R06 |
| Cycles per tile | <= 272 | 272 | R06 |
| Cells | about 50,000 planned, at most 100,000 | 36,138 synthesized, 41,446 placed | R06 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R06 |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | R07 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 80.0%; the five survivors are explained in runs/ | R07 |

The workload's power at the typical corner is 67 mW, 56 mW of it the SRAM macros with 2.5 mW assumed for
each (R06). The supplies are fed at three points along each M9 strap, about 50 um apart, where the
parent's grid is expected to land.

Figures that rest on the SRAM macros' timing are estimates, because the kit ships only typical-corner
Liberty for them, which sign-off derates by 10%.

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

The figures above come from commit 4c1b185 (run R06), and CI passes at the commit that carries this README.
