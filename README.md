# Dammam-WGE

Dammam-WGE is the block floating-point weight-gradient engine of the on-device training NPU. It takes one
step of a rank-1 update per cycle, eight activations sharing one exponent and four rows of BF16 errors
that it quantizes in 32-step blocks, accumulates the 32 products in a 4 x 8 array of 24-bit accumulators,
and adds each 256-step tile, converted to FP32, into one of 32 gradient slots that you read out on a
stream. It is hardened flat on ASAP7 at 850 MHz at the SS corner, with 35,736 synthesized cells and nine
SRAM macros.

<img src="runs/layout.png" alt="Floorplan of the final layout: macros with their halos, feeder, array and drain cells, and pins by interface" width="480">

The picture is the final layout of run R11, drawn by `make picture`: the nine SRAM macros with their halos,
the feeder (green), array (cyan) and drain (magenta) cells, and the pins coloured by interface.

**Status: release 1.0, signed off.** Release 1.0 is commit ed73626 (tag `release-1.0`). `make signoff`
from a clean checkout of it (run R16) gave SIGNOFF PASS with every figure equal to R11's, and all six of
the project's own checks passed. The release run, `signoff run signoff/dammam_wge.toml --release` (R17),
gave SIGNOFF PASS, and CI passed on a fresh clone of that commit. `signoff/pending` is empty. Listed but
not failing: four surviving mutants, explained in `runs/`, and the static drop with the supplies fed at
the straps' ends alone, which is given for integration. The release and its hand-off files are recorded
in [runs/r16-release.rst](runs/r16-release.rst).

## Targets and results

Measured figures come from run R11, the whole sign-off on the layout rebuilt from the committed scripts,
and from the project's own checks on that layout. The sign-off's figures are recorded in
`runs/signoff.csv`, and each later run is held within 2% of them (a slack within 2% of the period). The
routed reports by path group are in `views/timing/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.176 ns (850 MHz), setup slack >= 0 | +43.7 ps, the row 2 column 3 accumulate loop | R11, sign-off `setup/func/SS` |
| Accumulate loop | one cycle in all 32 cells | +43.7 ps worst; each cell's figure is in `runs/r11-closure.rst` | R11 |
| Test mode at SS, `scan` | 10 ns, setup slack >= 0 | +95.0 ps, `core_rst_n` through the test bypass to `grad_tvalid` within its one-cycle bound | R11, sign-off `output_setup/scan/SS` |
| Hold, both modes, FF | >= 0 | +9.7 ps | R11, sign-off `hold/func/FF` |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (macros from the kit's corners), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes); macros 1.64 late and 0.65 early on delays, 1.64 on setup and hold | R11 |
| Clock insertion delay, latest sink with the late derate | <= 350 ps | 289.8 ps SS, 182.2 ps FF (nominal 270.4 and 170.1 ps) | R11, own check |
| Clock skew among the late arrivals, registers and SRAM clock pins | <= 80 ps | 66.6 ps SS, 54.3 ps FF (nominal 65.0 and 52.3 ps) | R11, own check |
| Port registers from the mean arrival | <= 50 ps | 12.6 ps SS, 12.0 ps FF | R11, own check |
| SLVT share | <= 25% of instances | 4.05% (5.8% inside the array) | R11, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 53.9%, 1.30 (core 145.908 x 112.32 um, fixed since RTL freeze) | R11, own check |
| Die area | <= 17,523 um2 | 17,522.6 um2 (150.228 x 116.64 um) | R11, sign-off `goals` |
| Static IR drop per rail, 2.5 mW per SRAM | <= 3% | 2.34% VDD, 1.94% VSS | R11 |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 chains of 804 or 805 flops and one of 50, shift simulation passes | R11, own checks |
| No unknown control output after reset | none | RTL and final netlist pass | R11, own check |
| No input reaching an output without a register, `func` | none | none, with clear and preset arcs timed | R11, flow check |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R11 |
| Cycles per tile | <= 272 | 272 | R11 |
| Cells | at most 100,000; the requirements estimate about 50,000, and the first synthesis gave 36,147 at `ARRAY_ROWS` = 4 | 35,736 synthesized, 42,649 placed | R11 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R11 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | R11 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85.0%; the four survivors are explained in `runs/` | R11 |

The workload's power at the typical corner is 67.4 mW (R11, `make power-split`): 8.0 mW in standard
cells, 3.7 mW in the clock tree, and 55.8 mW in the nine SRAM macros, of which 33.3 mW is their Liberty
power and 22.5 mW the 2.5 mW that sign-off adds for each. The supplies are fed at three points along each
M9 strap, about 50 um apart, where the parent's grid is expected to land. Fed at the straps' north and
south ends only, the drop is 3.21% on VDD and 2.86% on VSS, at the quantizer register file (R11,
`signoff/dammam_wge_edge_feed.toml`).

Figures that rest on the SRAM macros' timing are estimates, because the kit ships only a typical view of
them, which the constraints scale by the kit's own cells' corner ratios.

Both resets are synchronized inside the block in both directions, so each must be held low for at least
two cycles of its clock with the clock running. Offer both input streams independently, or alternate them
in blocks of at most 32 steps. The integration notes, `doc/integration.rst`, give the pins, budgets,
supplies, test protocol and hand-off files.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the SRAM macro derates in every constraint file, runs the sign-off command's function checks
(lock, design, bench, coverage, mutants), synthesis and the layout flow through global placement with the
flow's checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the
placed DEF and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at SS, with each register named after its RTL register and bit |
| `make place` | Floorplan, power grid, scan flop swap, global and detailed placement, with timing reports in each mode |
| `make views` | Scan stitching, clock tree, routing, fill, ECO, and the hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, and SDC for each mode |
| `make timing-reports` | Routed timing by path group, from the extracted SPEF, at SS and FF in each mode |
| `make handoff` | Copies the text views and timing reports into `views/`, which sign-off holds equal to a rebuild |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make own-checks` | Clock tree, threshold-voltage share, utilization, scan chains, scan shift, four-state simulations and the names in the hand-off views |
| `make check-liberty` | The block's Liberty views timed under a parent netlist against the port budgets |
| `make power-split` | The workload's power by standard cells, clock tree and macros, from the last whole sign-off |
| `make picture` | The floorplan picture of the final layout |

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the installed `signoff`
command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Build results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the integration notes (`integration.rst`) and the design review (`design_review.rst`) |
| `rtl/` | The RTL, one module per file, and `rtl/models/`, the simulation models of the macros and kit cells |
| `model/`, `tb/`, `tests/` | The bit-exact reference model, the testbench and the generated test cases |
| `constraints/` | Constraints for the `func` and `scan` modes and the flow's own |
| `flow/` | One script per layout stage, and the flow's settings |
| `scripts/` | The project's own checks and reports |
| `signoff/` | The sign-off configuration, the strap-end drop analysis, the locked limits and the list of open items |
| `views/` | The hand-off text views: LEF, SS and FF Liberty, SDC for each mode, the compressed netlist and the routed timing reports |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool |
