# Dammam-WGE

Dammam-WGE is the block floating-point weight-gradient engine of the on-device training NPU. It takes one
step of a rank-1 update per cycle, eight activations sharing one exponent and four rows of BF16 errors
that it quantizes in 32-step blocks, accumulates the 32 products in a 4 x 8 array of 24-bit accumulators,
and adds each 256-step tile, converted to FP32, into one of 32 gradient slots that you read out on a
stream. It is hardened flat on ASAP7 at 850 MHz at the SS corner, with 35,736 synthesized cells and nine
SRAM macros.

<img src="runs/layout.png" alt="Final layout: macros with their halos, feeder, array and drain cells, decap, spare clusters and pins by interface" width="480">

The picture is the final layout of run R19, drawn by `make picture`: the nine SRAM macros with their halos,
the feeder (green), array (cyan) and drain (magenta) cells, the decap cells (blue), the 31 spare cell
clusters (red rings), and the pins coloured by interface.

**Status: release 1.1, signed off.** Release 1.1 is commit b82813f, which `git checkout b82813f` gives in
any clone. `make signoff` from a clean checkout of it (run R20) gave SIGNOFF PASS with the power goal met
and every figure equal to R19's, all of the project's own checks passed, and the strap-end analysis read
2.05% on both rails. The release run, `signoff run signoff/dammam_wge.toml --release` (R21), gave SIGNOFF
PASS, and CI passed on a fresh clone of that commit. `tb/pending` is empty. Listed but not failing: four
surviving mutants, explained in `runs/`; 29 of the 31 spare flops sit behind clock gates; the flow times the
SRAM hold time at SS with the FF factor, since it sets one derate for both corners; the SRAM figures are
estimates. The release, its hand-off files and a table of release 1.0 against 1.1 are in
[runs/r19-release-1.1.rst](runs/r19-release-1.1.rst).

## Targets and results

Measured figures come from run R19, the whole sign-off of the release 1.1 layout, and from the project's
own checks on that layout. The sign-off's figures are recorded in `runs/signoff.csv`, and each later run
is held within 2% of them (a slack within 2% of the period). Paths are named by their path group. The
routed reports by group are in `views/timing/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.176 ns (850 MHz), setup slack >= 0 | +50.6 ps, group `core_clk`: cell (0,3)'s `product_exp[4]`, the multiply's register, into the loop's `exponent[9]` | R19, sign-off `setup/func/SS` |
| Accumulate loop (group `accumulate_loop`) | one cycle in all 32 cells | +62.3 ps worst, cell (1,7) | R19, `make correlation` on sign-off's SPEF |
| Test mode at SS, `scan` | 10 ns, setup slack >= 0 | +2,859 ps, `apb_rst_n` through the test bypass to `apb_prdata[14]` | R19, sign-off `output_setup/scan/SS` |
| Hold, both modes, FF | >= 0 | +10.1 ps | R19, sign-off `hold/func/FF` and `hold/scan/FF` |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (macros from the kit's corners), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes); macros per corner, given in the integration notes | R19 |
| Clock insertion delay, latest sink with the late derate | <= 350 ps | 274.1 ps SS, 174.0 ps FF (nominal 254.3 and 160.5 ps) | R19, own check |
| Clock skew among the late arrivals, registers and SRAM clock pins | <= 80 ps | 67.5 ps SS, 51.2 ps FF (nominal 63.5 and 46.9 ps) | R19, own check |
| Skew among each array cell's loop registers | <= 15 ps at SS | 2.7 ps, cell (2,1) | R19, own check |
| Port registers from the mean arrival | <= 50 ps | 14.8 ps SS and FF | R19, own check |
| SLVT share | <= 25% of instances | 5.10% | R19, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 53.8%, 1.30 (core 145.908 x 112.32 um, fixed since RTL freeze) | R19, own check |
| Die area | <= 17,523 um2 | 17,522.6 um2 (150.228 x 116.64 um) | R19, sign-off `goals` |
| Static IR drop per rail, 2.5 mW per SRAM, fed at three points per strap | <= 3% | 1.20% VDD, 1.22% VSS | R19, sign-off `ir` |
| The same, fed at the strap ends alone | <= 3% | 2.05% VDD, 2.05% VSS | R19, strap-end analysis |
| Power at the workload, typical corner | <= 66.4 mW | 65.7 mW | R19, sign-off `goals` |
| Hold buffers | <= 1,500 | 1,319 (298 at SRAM inputs, 82 at scan inputs). The seven R18 layouts held 822 to 1,666, because the placement, which even the register names change, decides which stream input registers are clocked late and need padding, and the global route's repair added up to 980 more | R19, own check; R18 |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 chains of 804 or 805 flops and one of 50, ordered by clock leaf; shift simulation passes | R19, own checks |
| No unknown control output after reset | none | RTL and final netlist pass | R19, own check |
| No input reaching an output without a register, `func` | none | none, with clear and preset arcs timed | CI, flow check |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R19 |
| Cycles per tile | <= 272 | 272 | R19 |
| Cells | at most 100,000; the requirements estimate about 50,000, and the first synthesis gave 36,147 at `ARRAY_ROWS` = 4 | 35,035 synthesized, 39,624 placed logic cells, 434 spare cells in 31 clusters with a tie cell each (465 cells in all), 15,421 decap cells | R19 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R19 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | R19 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85.0%; the four survivors are explained in `runs/` | R19 |

The workload's power at the typical corner is 65.7 mW (R19, `make power-split`): 7.7 mW in standard
cells, 2.2 mW in the clock tree, and 55.8 mW in the nine SRAM macros, of which 33.3 mW is their Liberty
power and 22.5 mW the 2.5 mW that sign-off adds for each. Release 1.0 drew 67.4 mW, with 8.0 mW in cells
and 3.7 mW in the clock tree. Sign-off feeds the supplies at three points along each M9 strap, about
50 um apart, which stand for the parent's Pad straps. The strap-end analysis
(`signoff/dammam_wge_edge_feed.toml`) feeds them at their north and south ends on the die edge alone.

Figures that rest on the SRAM macros' timing are estimates, because the kit ships only a typical view of
them, which the constraints scale by the kit's own cells' corner ratios. The SS Liberty view's minimum
period for `core_clk` is 1,135.2 ps, from the flow's own extraction, which reads the internal paths 3.3
to 15.2 ps slower than sign-off does at the critical endpoints (R25, `make correlation` on revision 2),
so it is about 10 ps more pessimistic than the sign-off slack above.

Not checked, each for the reason that the integration notes give: current density (the kit's LEF has no
current-density rules), dynamic drop (only the static drop is computed), antennas (the kit has no antenna
rules), crosstalk, DRC of the whole die at every window, LVS with devices, and the SRAM macros' own
timing, power and layout.

Both resets are synchronized inside the block in both directions, so each must be held low for at least
two cycles of its clock with the clock running. Offer both input streams independently, or alternate them
in blocks of at most 32 steps. The integration notes, `doc/integration.rst`, give the pins, budgets,
supplies, test protocol, spare cells and hand-off files.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the SRAM macro derates in every constraint file and hand-off SDC, runs the sign-off command's function checks
(lock, design, bench, coverage, mutants), synthesis and the layout flow through global placement with the
flow's checks, the equivalence proof of the placed netlist against the RTL, the early sign-off on the
placed DEF and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at SS, with each register named after its RTL register and bit |
| `make place` | Floorplan, power grid, scan flop swap, global placement, spare cells and detailed placement, with timing reports in each mode |
| `make views` | Scan stitching, clock tree with the chains ordered by leaf, routing with decap, fill, ECO, and the hand-off views: GDS, LEF, SS and FF Liberty of both modes, netlist, SPEF, SDC for each mode and corner, and the spare cell lists |
| `make timing-reports` | Routed timing by path group, the timer's own clock groups included, from the extracted SPEF, at SS and FF in each mode |
| `make eco-views`, `make eco-timing-reports` | The same views and reports of revision 2, from its routed database in `build/eco/layout/` into `build/eco/final/` |
| `make handoff` | Copies revision 2's text views and timing reports into `views/`, which sign-off holds equal to a rebuild |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off, the project's own checks and the strap-end drop analysis |
| `make signoff-edge-feed` | The static drop with the supplies fed at the strap ends alone, on the last layout |
| `make own-checks` | Clock tree with the loop skew of each array cell, threshold-voltage share, utilization, scan chains, scan shift, hold-buffer count, four-state simulations and the names in the hand-off views |
| `make check-liberty` | The block's Liberty views of both modes timed under a parent netlist against the port budgets |
| `make check-pin-access` | The LEF abstract placed in a parent with a port for each signal pin, routed in detail to every pin, then the same on a copy with one pin moved under the obstruction, which must fail |
| `make correlation` | Every endpoint's slack on the flow's extraction against sign-off's, from the last whole sign-off, with the ECO margins that follow |
| `make scan-skew` | The skew between the `core_clk` and `apb_clk` pins that the scan-mode crossings allow, from their worst slacks at SS and FF on a routed layout (`SCAN_SKEW_ODB`, the release layout by default) |
| `make power-split` | The workload's power by standard cells, clock tree and macros, from the last whole sign-off |
| `make picture` | The floorplan picture of the final layout |
| `make decap-table` | The decap cells' capacitance from the kit's cell netlists, which the decap step reads |

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the installed `signoff`
command, which is the project's sign-off, ngspice for `make decap-table`, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions. Build
results go to `build/`.

Release 1.0 is commit ed73626. Check it out by commit, since tags need not come with a clone. In a clean
clone, `git checkout ed73626` followed by `make views` rebuilds its layout and hand-off views from its own
scripts, and its record gives their checksums. `make signoff` there runs today's sign-off, which fails its
`lock` check and the power goal, because the limits have gained the 66.4 mW bound since that release.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the integration notes (`integration.rst`) and the design review (`design_review.rst`) |
| `rtl/` | The RTL, one module per file, and `rtl/models/`, the simulation models of the macros and kit cells |
| `model/`, `tb/`, `tests/` | The bit-exact reference model, the testbench, the generated test cases, and `tb/pending`, the list of open items |
| `constraints/` | Constraints for the `func` and `scan` modes and the flow's own |
| `flow/` | One script per layout stage, the flow's settings and the decap capacitance table |
| `scripts/` | The project's own checks and reports |
| `signoff/` | The sign-off configuration, the strap-end drop analysis and the locked limits |
| `views/` | The hand-off text views: LEF, SS and FF Liberty of both modes, SDC for each mode and corner, and the routed timing reports |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool |
