# Dammam-WGE

Dammam-WGE is the block floating-point weight-gradient engine of the on-device training NPU. It takes one
step of a rank-1 update per cycle, eight activations sharing one exponent and four rows of BF16 errors
that it quantizes in 32-step blocks, accumulates the 32 products in a 4 x 8 array of 24-bit accumulators,
and adds each 256-step tile, converted to FP32, into one of 32 gradient slots that you read out on a
stream. It is hardened flat on ASAP7 at the SS corner with nine SRAM macros, in two speed grades and
three revisions that share one outline, one pin map and one function:

| Part | Core clock | Layout | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| Revision 3 (newest), the 950 MHz part with gated SRAM clocks | 1.052 ns | revision 3's RTL laid out anew from synthesis, `build/flow_rev3` | `signoff/dammam_wge_rev3.toml` | `views_rev3/` |
| 950 MHz part | 1.052 ns | revision 2's RTL laid out anew from synthesis, `build/flow_950` | `signoff/dammam_wge_950.toml` | `views_950/` |
| Revision 2, 850 MHz | 1.176 ns | metal-only change of release 1.1's layout, `build/eco` | `signoff/dammam_wge_rev2.toml` | `views/` |
| Release 1.1, 850 MHz | 1.176 ns | `build/flow`, base layers taped out | `signoff/dammam_wge.toml` | in its record |

<img src="runs/layout_rev3.png" alt="Revision 3's layout: macros with their halos, feeder, array and drain cells, decap, spare clusters, and pins by interface" width="480">

The picture is revision 3's layout, drawn by `make PART=rev3 picture`: the nine SRAM macros with their
halos, the feeder (green), array (cyan) and drain (magenta) cells, the decap cells (blue), the 31 spare
cell clusters (red rings), and the pins coloured by interface. The 950 MHz part's picture is
`runs/layout_950.png`, and revision 2's, with the spares and wires of its change, `runs/layout.png`.

**Status: release 1.6, revision 3.** Revision 3 is the 950 MHz part with each of the 14 SRAM clock pins
gated on its own port's accesses (*Dammam-WGE interface*, section Revisions). The kit's macro views
charge every clock edge, so the gates bring the workload power from 71.2 mW to 46.7 mW, under its goal of
50.0 mW, in the kit's model. A production SRAM stops its own clock when it is not enabled, so on silicon
the saving would be smaller. Its RTL is revision 2's with `eco/rev3.patch`, which changes only the three
SRAM wrappers, and `eco/rev3_crossing.patch`, which mends the register crossing after an APB reset. Its
settings stand in `flow/part_rev3.tcl` on top of the 950 MHz part's: each gate is fixed beside its pin,
the gates rather than the macro pins hang on the register tree, held near the registers' mean arrival,
the latest leaves are fed from one level higher, the routed tree is evened out once more in the timing
ECO, and the cells that the repairs leave driving nothing are removed. The gates change nothing at the
ports, and that part of its equality with revision 2 rests on the testbench and on `make check-gating`,
since the macros' clock pins differ.

An APB reset drops a waiting request while the core may still take it, and with `core_clk` slower than
about 1.3 times the frequency of `apb_clk` the core's late answer can complete the next core-register
access: a read returns another register's value, or a `READOUT` write ends without `apb_pslverr` and no
readout runs. Revision 3 flushes the crossing after the reset, so the first core-register access after it
waits until no answer to the abandoned request can arrive. Release 1.6 runs that flush as a four-phase
handshake of its own, so that it holds however closely the resets follow each other. Release 1.5's
revision 3 had the flush, but a flush that a reset raised while an earlier flush's return was still high
was ended by that return, and three APB resets in quick succession let a late answer through again. The
testbench's `apb_reset` run gains a sweep of such resets at 7 and 10 ns core clocks, the register block's
own check gains resets in quick succession of either domain, and both fail on release 1.5's crossing. The
layout was made anew from synthesis (R70, signed off by R71). Release 1.1, revision 2 and the 950 MHz part
keep the fault, which none of them shows at its own core clock, and stay as they were: `make signoff`
rebuilds them to their records and signs off all four configurations. Release 1.6 is commit 456649a, which
`make signoff` on a fresh clone signed off for all four configurations (R72) and whose release run of
revision 3 passed (R73); only its record's release runs, the checksums and the excerpts came after it.

Revision 3's layout is made by the flow alone, with no functional ECO or metal change, so no such script
or patch stands outside the build. Release 1.5's crossing patch stays in
the tree as `tests/crossing/first_mend.patch`, which the two crossing checks must find failing, and
release 1.5 itself is commit 5163d1a, signed off by `make signoff` on a fresh clone (R66) and by the
release run of revision 3 (R67).

Release 1.4 corrected the 950 MHz part's hand-off: its netlist left git, every path report names the
period file and the extraction that it read, the CLEAR cover and the four-state reset simulation run at
each part's period, the readout test sweeps `READOUT` across the end of the drain with seed 1 in every
part's list, and sign-off's own worst paths of each part's release run are committed in
`runs/signoff_paths/`. Its revision 3 hand-off checksums (`runs/release-1.4.sha256`) are those of the
layout before the crossing mend, which releases 1.5 and 1.6 replace. Release 1.4 is commit 8cb4dc2, which
`make signoff` on a fresh clone signed off for all four configurations (R54) and whose release run of revision 3 passed (R55). Its record,
[runs/r52-release-1.4.rst](runs/r52-release-1.4.rst), holds the release runs, a table of the 950 MHz part
against revision 3 and revision 3's hand-off checksums; only the record came after that commit.
Release 1.3 is commit c40aea6. That commit does not hold the 950 MHz part's documents: its README still describes release 1.2.1, and the plan's section on the part,
the integration notes' section, review rows R62 to R67 and the records of R31 to R39 came in the later
commits 31edf2f and 7b1309e. Its own checks ran the four-state reset simulation and the CLEAR cover at
1.176 ns only, and R40 ran them at 1.052 ns. `tb/pending` is empty.

These items are listed but do not fail:

- Four mutants survive in every configuration (26, 96, 106 and 108, R42), as explained in `runs/`. In
  revision 3's draw since release 1.5 the first of them, the lost reset of row 0's `c1_valid`, is number
  28 (R71).
- A mutant in which `CLEAR` wins over a saturation in the same cycle dies only on the RTL's assertion.
  The testbench's own checks can't see it from the ports, because the specification fixes the latency of
  neither the saturation nor the `CLEAR`.
- The 950 MHz part passes its clock skew, port register offset and hold buffer limits with little to
  spare (77.1 of 80 ps, 41.7 of 50 ps, 1,490 of 1,500). Revision 3 keeps its own targets, with 56.8 of
  65 ps, 14.8 of 30 ps and 1,085 of 1,150 (R70).
- The 950 MHz part's final netlist has eleven cells that drive nothing and release 1.1's four, left by
  the scan stitching (integration notes, section 950 MHz part). Revision 3 has none.
- In release 1.1 and revision 2, 30 of the 31 spare flops sit behind clock gates, and the only
  free-running one is in use. Of the 62 spare flops of the 950 MHz part, 29 are gated and 33
  free-running, and of revision 3's, 26 and 36: a cluster's first flop takes the clock of the register
  nearest the cluster, and in revision 3's placement that register is free-running for two more array
  clusters and one more control cluster (R52 and R70, the spare report of each final layout).
- Sign-off's `rtl` check is not a full proof in any part: it leaves 384 to 398 of about 18,250 compare
  points of the final netlist against the RTL, among them the array's products and the drain's sums, to
  20,000 random cycles (R52, R71). The project's own proof of a final netlist (`make final-equivalence`) is
  complete, with `scan_en` at 0, and `make signoff` runs it on revision 3's alone (R52).
- Release 1.1, revision 2 and the 950 MHz part keep the register crossing's fault after an APB reset,
  and release 1.5's revision 3 after resets in quick succession (*Dammam-WGE interface*, section
  Revisions). The integration notes say how long a driver of those parts should wait after each APB reset
  if its `core_clk` can run slower than about 1.3 times `apb_clk`'s frequency. That wait is reasoned from
  the design, and no committed test checks it.
- In revision 3 the first core-register access after an APB reset takes up to about ten `core_clk` and
  five `apb_clk` cycles longer than others (the register block's own testbench, R70). With a short core
  reset after the APB reset, that access can end as late as it would without the core reset, later than
  the core reset's figure in the interface (R74, a probe at `core_clk` 1.052 ns and `apb_clk` 5 ns, not a
  committed test). A read that the requester abandons at an APB reset can leave its value on `apb_prdata`
  until the block sees the reset, in every part (review row R79).
- The flow times the SRAM hold time at SS with the FF factor, since it sets one derate for both corners.
  Sign-off times it with the SS values.
- The SRAM figures, and with them every power figure, are estimates on the kit's abstract macro views.

The records are [runs/r68-release-1.6.rst](runs/r68-release-1.6.rst) for release 1.6, with the crossing's
handshake, revision 3's new layout and the release runs,
[runs/r56-release-1.5.rst](runs/r56-release-1.5.rst) for release 1.5, with revision 3's first crossing
mend, [runs/r52-release-1.4.rst](runs/r52-release-1.4.rst)
for release 1.4, [runs/r40-revision-3.rst](runs/r40-revision-3.rst) for revision 3's first runs and the 950 MHz
part's corrected checks, [runs/r31-950-mhz.rst](runs/r31-950-mhz.rst) for the 950 MHz part's runs,
[runs/r38-release-1.3.rst](runs/r38-release-1.3.rst) for release 1.3, with a table of revision 2 against
the 950 MHz part and the hand-off files' checksums,
[runs/r22-revision-2.rst](runs/r22-revision-2.rst) for revision 2's runs,
[runs/r26-release-1.2.rst](runs/r26-release-1.2.rst) for release 1.2, and
[runs/r28-release-1.2.1.rst](runs/r28-release-1.2.1.rst) for release 1.2.1, with a table of release 1.1
against revision 2, the rerouted nets and the hand-off files' checksums.

## Revision 3: targets and results

Measured figures come from R70, revision 3's final layout in release 1.6, with the project's own checks
on it, and from R71, the whole sign-off of that layout (SIGNOFF PASS, 30 checks passed), which wrote its
rows of `runs/signoff.csv`. Sign-off's own worst paths of R71 are in
[runs/signoff_paths/r71_dammam_wge_rev3.txt](runs/signoff_paths/r71_dammam_wge_rev3.txt), and the
routed reports by path group, on the flow's extraction, in `views_rev3/timing/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.052 ns (950 MHz), setup slack >= 0 | +33.7 ps, group `core_clk`, cell (3,5)'s `first` into its `accumulator[22]` | R71, sign-off `setup/func/SS` |
| Accumulate loop (group `accumulate_loop`) | one cycle in all 32 cells | +46.0 ps, sign-off's own report | R71 |
| Test mode at SS, `scan` | 10 ns, setup slack >= 0 | +2,806 ps, `apb_rst_n` to `apb_pready` (group `path delay`) | R71, sign-off `setup/scan/SS` |
| Hold, both modes | >= 0 | +4.5 ps at FF, +20.2 ps at SS | R71, sign-off `hold` |
| Scan-mode skew between the clock pins | the block's own | `core_clk` 40 ps late to 100 ps early against `apb_clk`, under the 59.6 and 118.8 ps that the crossings allow on sign-off's extraction | R71, `make PART=rev3 scan-skew`, `views_rev3/scan_skew.txt` |
| Clock insertion delay, latest sink with the late derate | <= 350 ps | 281.9 ps SS, 185.8 ps FF | R70, own check |
| Clock skew among the late arrivals, registers and SRAM clock pins | <= 80 ps, revision 3's target 65 ps | 56.8 ps SS, 51.1 ps FF | R70, own check |
| Skew among each array cell's loop registers | <= 15 ps at SS | 2.2 ps, cell (1,6) | R70, own check |
| Port registers from the mean arrival | <= 50 ps, target 30 ps | 14.8 ps SS at `u_err_quant.lead[4]`, 17.4 ps FF | R70, own check |
| Hold buffers | <= 1,500, target 1,150 | 1,085 (228 at SRAM inputs, 87 at scan inputs) | R70, own check |
| SLVT share | <= 25% of instances | 8.44% of 40,716 logic cells | R70, own check |
| Cells that drive nothing | none | none | R70, `make PART=rev3 check-unloaded` |
| Macro clock pins against their ports' accesses | each pin clocked in exactly its port's access cycles | 14 pins, workload and stall runs, no mismatch; a gate held open and an enable one cycle late fail | R70, `make check-gating` |
| Register crossing after APB resets | no access completes on another request's answer | 216 points of the testbench's crossing sweep and 324 trials of its burst sweep pass; the first fails without the mend and the second on release 1.5's crossing. 259,238 points of both resets, alone and in quick succession, in the register block's own testbench pass, revision 2's block fails 7,495 and release 1.5's 50 | R70, `make check-apb-reset`, `make check-crossing-resets` |
| Die area and pins | <= 17,523 um2, release 1.1's pins | 17,522.6 um2; all 502 pins equal to revision 2's | R70, `make PART=rev3 check-pins` |
| Static IR drop per rail, fed at three points per strap | <= 3% | 1.06% VDD, 1.07% VSS | R71, sign-off `ir` |
| The same, fed at the strap ends alone | <= 3% | 1.82% VDD, 1.82% VSS | R70, `make PART=rev3 signoff-edge-feed` |
| Power at the workload, typical corner | <= 50.0 mW | 46.7 mW (predicted 46.9 mW): 8.6 mW in standard cells, 2.7 mW in the clock tree and 35.3 mW in the nine macros (12.8 mW from their Liberty, 22.5 mW assumed), an estimate on the kit's macro views | R71, sign-off `power`, `make PART=rev3 power-split` |
| Equivalence | final netlist equal to the RTL | proved with `scan_en` at 0 by the project's proof; sign-off's `rtl` check passes with 385 of 18,278 compare points on random cycles | R70, `make PART=rev3 final-equivalence`; R71, sign-off `rtl` |
| Multiply-accumulates per cycle, cycles per tile | >= 32, <= 272 | 32.0, 272 | R71 |
| Cells | at most 100,000 | 36,560 synthesized, 40,716 placed logic cells, and 496 spare and tie cells in 31 clusters | R71, R70 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R71 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% of 575 lines and 245 branches; 29 of 30 and 17 of 20 killed | R71 |

## The 950 MHz part: targets and results

Measured figures come from run R37, the 950 MHz part's final layout: its flow, the project's own checks,
and sign-off's parasitics, slack, electrical, clock, drop and power checks. R38, the whole sign-off of the
same layout on a fresh clone, repeated each of those figures and passed every other check. Coverage, mutants
and the testbench's figures depend only on the RTL and the testbench, and come from R36, the whole
sign-off of the layout before the scan pins were fixed. Sign-off's figures are recorded in
`runs/signoff.csv` under `dammam_wge_950` from R51, the whole sign-off of the released layout rebuilt by
this release's scripts (R36's rows came from the layout before the scan pins were fixed), and each later
run is held within 2% of them. Sign-off's own worst setup, hold and loop paths of R38 are in
[runs/signoff_paths/r38_dammam_wge_950.txt](runs/signoff_paths/r38_dammam_wge_950.txt). The routed
reports by path group, on the flow's extraction, are in `views_950/timing/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.052 ns (950 MHz), setup slack >= 0 | +47.4 ps, the crossing bound from `request_select[0]` to `answer_value[5]` | R37, sign-off `setup/func/SS` |
| Accumulate loop (group `accumulate_loop`) | one cycle in all 32 cells | +59.9 ps in sign-off's own report, cell (1,2); +55.4 ps with the flow's timer on sign-off's SPEF and +44.5 ps on the flow's extraction | R38, `runs/signoff_paths/r38_dammam_wge_950.txt`; R37, `make PART=950 correlation` |
| Test mode at SS, `scan` | 10 ns, setup slack >= 0 | +2,915 ps, `apb_rst_n` through the test bypass to `apb_prdata[16]` | R37, sign-off `setup/scan/SS` |
| Hold, both modes, FF | >= 0 | +6.9 ps, `u_feeder.fetch_act[56]` into `fetch_act[59]`'s scan input | R37, sign-off `hold/func/FF` and `hold/scan/FF` |
| Scan-mode skew between the clock pins | the block's own | `core_clk` 40 ps late to 100 ps early against `apb_clk`, under the 57.1 and 118.1 ps that the crossings allow on sign-off's extraction | R37, `make PART=950 scan-skew`, `views_950/scan_skew.txt` |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (macros from the kit's corners), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes); the constraints take the period from `constraints/period_950.sdc` | R36, R38 |
| Clock insertion delay, latest sink with the late derate | <= 350 ps | 283.7 ps SS, 181.7 ps FF (nominal 263.2 and 166.9 ps) | R37, own check |
| Clock skew among the late arrivals, registers and SRAM clock pins | <= 80 ps | 77.1 ps SS, 61.2 ps FF (nominal 73.0 and 55.3 ps) | R37, own check |
| Skew among each array cell's loop registers | <= 15 ps at SS | 2.7 ps, cell (0,3) | R37, own check |
| Port registers from the mean arrival | <= 50 ps | 41.7 ps SS, 26.9 ps FF, at `u_core_rst.second_stage` | R37, own check |
| SLVT share | <= 25% of instances | 11.39% of 40,775 logic cells | R37, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 54.12%, 1.30, in release 1.1's core (145.908 x 112.32 um) | R37, own check |
| Die area and pins | <= 17,523 um2, release 1.1's pins | 17,522.6 um2 (150.228 x 116.64 um); all 502 pins equal to revision 2's in layer, shape and position | R37, `make check-pins` |
| Static IR drop per rail, 2.5 mW per SRAM, fed at three points per strap | <= 3% | 1.30% VDD, 1.31% VSS | R37, sign-off `ir` |
| The same, fed at the strap ends alone | <= 3% | 2.21% VDD, 2.21% VSS | R37, strap-end analysis |
| Power at the workload, typical corner | <= 74.2 mW | 71.2 mW over the whole workload run at 1.052 ns (3,756.2 ns), with 8.8 mW in standard cells, 2.8 mW in the clock tree and 59.6 mW in the nine macros (37.1 mW from their Liberty, 22.5 mW assumed) | R37, sign-off `power`, `make power-split` |
| Hold buffers | <= 1,500 | 1,490 (458 at SRAM inputs, 95 at scan inputs, 394 on the stream inputs), against revision 2's 1,319 | R37, own check |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 chains of 804 or 805 flops and one of 50, ordered by clock leaf, with the 62 spare flops on none; shift simulation passes | R37, own checks |
| No unknown control output after reset | none | RTL and final netlist pass at 1.052 ns, 510 samples, none unknown | R40, `make PART=950 check-xprop` |
| No input reaching an output without a register, `func` | none | none, with clear and preset arcs timed | CI, flow check |
| Liberty views in a parent | the port budgets | both modes at SS and FF pass at 1,052 ps, and broken copies fail | R37, `make PART=950 check-liberty` |
| Pin access in a parent | every signal pin | 500 of 500 pins routed, no violation | R37, `make PART=950 check-pin-access` on `views_950/dammam_wge.lef` |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R36 |
| Cycles per tile | <= 272 | 272 | R36 |
| Cells | at most 100,000 | 36,028 synthesized (36,019 in sign-off's count), 40,775 placed logic cells with 465 spare cells in 31 clusters and a tie cell each | R37 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R38 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | R36 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85.0%, with release 1.1's four survivors | R36, R42 |

The worst path of each main group at 1.052 ns on the flow's extraction and on sign-off's (R37,
`make PART=950 correlation`), against revision 2's at 1.176 ns on the flow's extraction (R25). The groups
are those of the routed timing reports in `views_950/timing/`:

| Group | Check | Revision 2, flow | 950 MHz, flow | 950 MHz, sign-off | Path (sign-off's) |
|---|---|---|---|---|---|
| `core_clk` | setup, func SS | +43.7 ps | +39.1 ps | +49.6 ps at the same endpoint | cell (1,3)'s `first` into its `exponent[4]`, on the flow's extraction |
| `multiply_to_loop` | setup, func SS | +40.8 ps | +36.8 ps | +46.5 ps | cell (2,7)'s `product_exp[6]` into its `exponent[4]` |
| `accumulate_loop` | setup, func SS | +53.7 ps | +44.5 ps | +55.4 ps | cell (1,2)'s `exponent[2]` into its `accumulator[18]` |
| `multiply` | setup, func SS | +84.0 ps | +42.3 ps | +51.9 ps | row 1's error mantissa into cell (1,2)'s `product[14]` |
| `act_in`, `err_in` | setup, func SS | +150.5, +153.6 ps | +104.2, +99.2 ps | +106.1, +100.9 ps | `act_tvalid` and `err_tvalid` into `u_err_quant.lead[7]` |
| `grad_in`, `clock_gating` | setup, func SS | +111.6, +111.6 ps | +51.5 ps | +57.0 ps | `grad_tready` into an output entry's gate enable |
| `core_clk` | hold, FF | +10.2 ps | +7.4 ps | +6.9 ps | `u_feeder.fetch_act[56]` into `fetch_act[59]`'s scan input |
| `accumulate_loop` | hold, FF | +12.2 ps | +8.9 ps | +8.8 ps | cell (2,2)'s `accumulator[23]` into cell (2,4)'s `accumulator[0]` scan input |

The sign-off timer itself reads +47.4 ps as the worst setup path of the whole design, the crossing above.
The flow's timer with sign-off's SPEF puts cell (2,7) 1 ps below it.

The skew, the port register offset and the hold buffers pass with 2.9 ps, 8.3 ps and 10 buffers to
spare. The layout before the scan pins were fixed, which differed only from the stitching on, had 64.7 ps,
24.5 ps and 1,170 (R35). The clock tree and the hold repair follow the stitched chains and the placement,
so these three figures move by that much from one layout to the next.

## The 850 MHz part: targets and results

Measured figures come from run R25, the whole sign-off of revision 2's layout, and from the project's
own checks on that layout, except where R28 is named. R28 ran release 1.2.1's testbench and checks on the
same layout, and R29 and R38 repeated every figure. The sign-off's figures are recorded in `runs/signoff.csv`, for
release 1.1 (R19) and for revision 2 (R25, with the power renewed in R28), and each later run is held
within 2% of its own (a slack within 2% of the period). Paths are named by their path group. The routed reports by group are in `views/timing/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, `func` | 1.176 ns (850 MHz), setup slack >= 0 | +50.6 ps, group `core_clk` | R25, sign-off `setup/func/SS` |
| Accumulate loop (group `accumulate_loop`) | one cycle in all 32 cells | +62.3 ps worst, cell (1,7), with the flow's timer on sign-off's SPEF; +63.8 ps in sign-off's own report | R25, `make correlation` on sign-off's SPEF; R38, `runs/signoff_paths/r38_dammam_wge_rev2.txt` |
| Test mode at SS, `scan` | 10 ns, setup slack >= 0 | +2,859 ps, `apb_rst_n` through the test bypass to `apb_prdata[14]` | R25, sign-off `setup/scan/SS` |
| Hold, both modes, FF | >= 0 | +10.1 ps, drain stage 2 | R25, sign-off `hold/func/FF` and `hold/scan/FF` |
| Scan-mode skew between the clock pins | the block's own | `core_clk` 40 ps late to 100 ps early against `apb_clk`, under the 50.8 and 112.2 ps that the crossings allow on sign-off's extraction | R28, `make scan-skew` |
| Uncertainty, derates, port budgets, drivers and loads | 35 / 8 ps, 5% (macros from the kit's corners), 590 / 470 / 2,250 ps, BUFx4, 5 fF | as specified (`sdc` passes); macros per corner, given in the integration notes | R25 |
| Clock insertion delay, latest sink with the late derate | <= 350 ps | 274.1 ps SS, 174.0 ps FF (nominal 254.3 and 160.5 ps) | R25, own check |
| Clock skew among the late arrivals, registers and SRAM clock pins | <= 80 ps | 67.5 ps SS, 51.2 ps FF (nominal 63.5 and 46.9 ps) | R25, own check |
| Skew among each array cell's loop registers | <= 15 ps at SS | 2.7 ps, cell (2,1) | R25, own check |
| Port registers from the mean arrival | <= 50 ps | 14.8 ps SS and FF | R25, own check |
| SLVT share | <= 25% of instances | 5.10% | R25, own check |
| Starting utilization, aspect | 54%, about 1.3:1 | 53.8%, 1.30 (core 145.908 x 112.32 um, fixed since RTL freeze) | R25, own check |
| Die area | <= 17,523 um2 | 17,522.6 um2 (150.228 x 116.64 um) | R25, sign-off `goals` |
| Static IR drop per rail, 2.5 mW per SRAM, fed at three points per strap | <= 3% | 1.20% VDD, 1.22% VSS | R28, sign-off `ir` |
| The same, fed at the strap ends alone | <= 3% | 2.05% VDD, 2.05% VSS, as for release 1.1 (R19) | R28, strap-end analysis |
| Power at the workload, typical corner | <= 66.4 mW | 65.7 mW over release 1.1's workload run (4,190.7 ns), as for release 1.1 | R28, sign-off `power` |
| Metal-only change: nets rerouted | <= 50, from the ECO's plan of 38 | 41, the plan's 38 and three neighbours, with none of the 598 clock nets changed | R25, sign-off `frozen` and `goals`; R28, `make rerouted-nets` |
| Metal-only change: cells added, removed, resized, moved | 0 | 0, 0, 0, 0; ports, pins, outline, base layers, clock tree, M8, V8 and M9 unchanged | R25, sign-off `frozen` |
| Hold buffers | <= 1,500 | 1,319 (298 at SRAM inputs, 82 at scan inputs). The seven R18 layouts held 822 to 1,666, because the placement, which even the register names change, decides which stream input registers are clocked late and need padding, and the global route's repair added up to 980 more | R25, own check; R18 |
| Scan | 8 chains, chain 7 `apb_clk` alone | 7 chains of 804 or 805 flops and one of 50, ordered by clock leaf, with revision 2's register in chain 2; shift simulation passes | R25, own checks |
| No unknown control output after reset | none | RTL and final netlist pass | R25, own check |
| No input reaching an output without a register, `func` | none | none, with clear and preset arcs timed | CI, flow check |
| Pin access in a parent | every signal pin | 500 of 500 pins routed, no violation | `make check-pin-access` on revision 2's abstract |
| Multiply-accumulates per cycle | >= 32 | 32.0 | R25 |
| Cycles per tile | <= 272 | 272 | R25 |
| Cells | at most 100,000; the requirements estimate about 50,000, and the first synthesis gave 36,147 at `ARRAY_ROWS` = 4 | 35,290 synthesized (revision 2's RTL), 39,624 placed logic cells, 434 spare cells in 31 clusters with a tie cell each (465 cells in all, 12 in use), 15,421 decap cells | R25 |
| DRC, LVS, routing | clean | 0 violations beyond the stock blocks' | R25 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | R25 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85.0%; the four survivors are explained in `runs/` | R25 |

The worst path of each main group, on the flow's extraction and on sign-off's (R25, `make correlation`):

| Group | Check | Flow | Sign-off | Path (sign-off's) |
|---|---|---|---|---|
| `multiply_to_loop` | setup, func SS | +40.8 ps | +49.4 ps | cell (1,2)'s `product_exp[5]`, the multiply's register, into the loop's `exponent[9]` |
| `accumulate_loop` | setup, func SS | +53.7 ps | +62.3 ps | cell (1,7)'s `exponent[0]` into `exponent[9]` |
| `multiply` | setup, func SS | +84.0 ps | +91.4 ps | row 2's error mantissa into cell (2,2)'s `product[14]` |
| `apb_clk` | setup, func SS | +3,995.1 ps | +3,999.0 ps | `access_data[13]` to `scan_out[7]` |
| `core_clk` | hold, FF | +10.2 ps | +10.1 ps | `u_grad_acc.s2_overwrite` into drain stage 2's `word[0]` scan input |
| `accumulate_loop` | hold, FF | +12.2 ps | +11.4 ps | cell (0,3)'s `accumulator[18]` into cell (0,1)'s `accumulator[23]` scan input |
| `apb_clk` | hold, func FF | +19.8 ps | +19.6 ps | `scan_in[7]` into `request_select[1]` |

The sign-off's own worst setup path of the whole design (+50.6 ps) is in cell (0,3), where the flow's
extraction puts cell (1,2) first: the two extractions rank paths within a few ps differently.

Revision 2's sticky bit has its worst setup path at +59.1 ps at SS on the flow's extraction and +71.4 ps
on sign-off's, from lane 1's stage 6 guard bit through the sum's exponent compare and the repeater to its
data pin. Its worst hold path is +25.5 ps and +24.8 ps at FF in scan mode, from `request_clear` (R28, on
R25's layout).

The workload's power at the typical corner is 65.7 mW for revision 2 (R28, `make power-split`), with
7.7 mW in standard cells, 2.2 mW in the clock tree, and 55.8 mW in the nine SRAM macros, of which 33.3 mW
is their Liberty power and 22.5 mW the 2.5 mW that sign-off adds for each. Release 1.1 drew 65.7 mW
(R19), with the same split. Both figures average over the whole workload run, 4,190.7 ns, which is the
same in both testbenches. Release 1.2 gave 63.6 mW for revision 2 (R25) over a run that streamed eight
more tiles after the throughput measurement, and that stream now runs in `test=arith`.
Release 1.0 drew 67.4 mW, with 8.0 mW in cells and 3.7 mW in the clock tree. Sign-off feeds the supplies at three points along each M9 strap, about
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
in blocks of at most 32 steps that keep either stream at most 32 steps ahead of the other (for example 32
activation beats, then 16 error beats). The integration notes, `doc/integration.rst`, give the pins, budgets,
supplies, test protocol, spare cells and hand-off files.

## Using the repository

The test command, which CI runs, is:

    make ci

It covers revision 3 in full: the SRAM macro derates in every constraint file and in its hand-off SDCs,
its pins against revision 2's, the sign-off command's function checks (lock, design, bench, coverage and
mutants) on its RTL, the clock gating check (`make check-gating`), the crossing checks after an APB reset
(`make check-apb-reset`, `make check-crossing-resets`), the CLEAR cover at 1.052 ns, synthesis
and the layout flow through global placement with the flow's checks, the equivalence proof of the placed
netlist against its RTL, the early sign-off on the placed DEF and the floorplan and scan check. Of the
released parts, whose RTL and layouts are frozen, CI keeps the macro derates of their constraints and
views, revision 2's lock, design and bench on the patched copies at 1.176 ns, the 950 MHz part's pins
against revision 2's, and revision 2's readout sweep at both periods with its mutant (`make
readout-mutant`) and its self-test. Release 1.1's and the 950 MHz part's function checks, and the
released parts' layout flows, equivalence proofs, early sign-offs, coverage and mutants, moved to `make
signoff`, which runs them on every part,
because CI would otherwise take well over its 20 minutes and these results cannot change while the
parts' files keep the checksums of their records. Other targets:

| Target | What it does |
|---|---|
| `make PART=rev3 TARGET` | Any layout, view, check or sign-off target below for revision 3, in `build/flow_rev3`, from revision 3's RTL at 1.052 ns |
| `make PART=950 TARGET` | Any layout, view, check or sign-off target below for the 950 MHz part, in `build/flow_950`, from revision 2's RTL at 1.052 ns |
| `make synth` | Synthesis at SS, with each register named after its RTL register and bit |
| `make place` | Floorplan, power grid, scan flop swap, global placement, spare cells and detailed placement, with timing reports in each mode |
| `make views` | Scan stitching, clock tree with the chains ordered by leaf, routing with decap, fill, ECO, and the hand-off views: GDS, LEF, SS and FF Liberty of both modes, netlist, SPEF, SDC for each mode and corner, and the spare cell lists |
| `make timing-reports` | Routed timing by path group, the timer's own clock groups included, from the extracted SPEF, at SS and FF in each mode |
| `make eco` | Revision 2 from release 1.1's routed database: the patched sources, their synthesis, the mapping onto spare cells with its random-pattern check, the metal-only ECO, and revision 2's views and routed reports |
| `make eco-views`, `make eco-timing-reports` | The same views and reports as for release 1.1, of revision 2's routed database in `build/eco/layout/`, into `build/eco/final/` |
| `make handoff` | Copies revision 2's text views and timing reports into `views/`, which sign-off holds equal to a rebuild |
| `make PART=950 handoff`, `make PART=rev3 handoff` | Copies the part's text views, timing reports, spare lists and scan-mode skew into `views_950/` or `views_rev3/` |
| `make signoff` | Everything from a clean checkout, in three lanes side by side (logs `build/signoff_lane_PART.log`): release 1.1's layout and revision 2's ECO with the whole sign-off of each (`signoff/dammam_wge.toml`, `signoff/dammam_wge_rev2.toml`), their checksums, own checks, CLEAR cover, readout sweep, rerouted nets, scan-mode skew and strap-end drop; the 950 MHz part (`signoff/dammam_wge_950.toml`) with its checksums; and revision 3 (`signoff/dammam_wge_rev3.toml`) with its gating check, crossing checks, unloaded cells and final equivalence. Each 950 MHz lane runs the own checks, CLEAR cover, Liberty, pin access, scan-mode skew held to its committed copy, pins and strap-end drop. It ends with each lane's final lines |
| `make check-release-1.1` | Release 1.1's database, DEF, GDS, netlist and SPEFs, as rebuilt here, against the checksums of its record (`runs/release-1.1.sha256`) |
| `make check-release-1.2`, `make PART=950 check-release-1.3` | Revision 2's 16 hand-off files against release 1.2's checksums, and the 950 MHz part's 20 against release 1.3's (R37's), each path report without the two lines that this release added to its head (`runs/release-1.2.sha256`, `runs/release-1.3.sha256`), then the check on broken copies |
| `make check-gating` | Revision 3's RTL with a checker bound into the SRAM wrappers that holds each of the 14 macro clock pins to its port's access cycles on the workload and a stall run, then the same on a gate held open and on an enable one cycle late, which must fail |
| `make check-apb-reset` | Revision 3's `apb_reset` run, whose crossing and burst sweeps must pass, the same run on revision 3's RTL without `eco/rev3_crossing.patch`, which must fail in the crossing sweep, and on release 1.5's crossing (`tests/crossing/first_mend.patch`), which must fail in the burst sweep |
| `make check-crossing-resets` | The register block alone in its own testbench at nine `core_clk` periods: an APB reset and a short core reset swept across a waiting read, three APB resets in quick succession, and APB and core resets mixed, with reads back to back. Revision 3's block must pass, revision 2's must return wrong values, and release 1.5's must return wrong values with resets in quick succession. It prints how much longer the first read after the last reset takes |
| `make readout-mutant` | The readout test at 1.176 and 1.052 ns with seeds 1 and 2 on revision 2's RTL, and on the mutant that holds `pipeline_busy` at 0, which every run must catch |
| `make check-unloaded` | The cells of the part's final netlist that drive nothing, spares aside |
| `make final-equivalence` | The equivalence proof of the part's final netlist against its RTL |
| `make eco-own-checks` | The project's own checks on revision 2's layout and RTL |
| `make signoff-edge-feed` | The static drop with the supplies fed at the strap ends alone, on the last layout |
| `make own-checks` | Clock tree with the loop skew of each array cell, threshold-voltage share, utilization, scan chains, scan shift, hold-buffer count, four-state simulations and the names in the hand-off views |
| `make check-liberty` | The block's Liberty views of both modes timed under a parent netlist against the port budgets |
| `make check-pin-access` | The LEF abstract placed in a parent with a port for each signal pin, routed in detail to every pin, then the same on a copy with one pin moved under the obstruction, which must fail |
| `make correlation` | Every endpoint's slack on the flow's extraction against sign-off's, from the last whole sign-off, with the ECO margins that follow |
| `make scan-skew` | The skew between the `core_clk` and `apb_clk` pins that the scan-mode crossings allow, from their worst slacks at SS and FF on a routed layout (`SCAN_SKEW_ODB`, release 1.1's by default) and sign-off's SPEFs of it |
| `make clear-cover` | The part's register map run at the core period of its design file, with a probe that counts the cycles in which a saturation meets a `CLEAR`, a run without the sweep that must fail the count, and the mutant in which `CLEAR` wins, with and without assertions |
| `make rerouted-nets` | The nets whose wiring revision 2's ECO changed, against its plan, with every clock net held to release 1.1's wiring, and the same check on broken copies |
| `make power-split` | The workload's power by standard cells, clock tree and macros, and of each macro, from the part's last whole sign-off and with its own limits' assumed macro power (`POWER_RUN` and `POWER_DEF` name another run and its DEF) |
| `make picture` | The floorplan picture of revision 2's layout, with the ECO's spares and wires |
| `make PART=950 picture`, `make PART=rev3 picture` | The floorplan picture of the part's layout |
| `make region-report` | The threshold-voltage flavours of the logic cells by region and the hold buffers by what they feed, on the part's final layout, for the plan's tables |
| `make PART=950 check-pins`, `make PART=rev3 check-pins` | Every pin of the part's committed abstract against revision 2's, in layer, shape and position, then the same on broken copies |
| `make decap-table` | The decap cells' capacitance from the kit's cell netlists, which the decap step reads |

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the installed `signoff`
command, which is the project's sign-off, ngspice for `make decap-table`, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions. Build
results go to `build/`.

Release 1.6 is commit 456649a, and it mends revision 3's register crossing after APB resets in quick
succession and lays revision 3 out anew. Release 1.5 is commit 5163d1a, and it mends the crossing after a
single APB reset. Release 1.4 is commit 8cb4dc2, and it adds revision 3.
Release 1.3 is commit c40aea6, which adds the 950 MHz part and leaves release 1.1's and revision 2's
files unchanged. Its documents are those of the later commits 31edf2f and 7b1309e. Releases 1.2 and
1.2.1 are revision 2, built by `make eco` on release 1.1's database, which `make signoff` rebuilds from
this checkout's scripts. Release 1.2.1 is commit 7ad70c8. Release
1.2 is commit 301effa and differs
from release 1.2.1 in the testbench patch, the checks and the documents, not in any layout file. Release
1.1 is commit b82813f and release 1.0 commit ed73626.
Check them out by commit, since tags need not come with a clone: in a clean clone, `git checkout b82813f`
followed by `make signoff` rebuilds and signs off release 1.1 from its own scripts, and its record,
`runs/r19-release-1.1.rst`, gives the checksums of its hand-off files. At ed73626, `make views` rebuilds
release 1.0's layout and views, and `make signoff` there fails its `lock` check and the power goal,
because the limits have gained the 66.4 mW bound since that release.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (`interface.rst`), the plan with floorplan and clocking (`plan.rst`), the integration notes (`integration.rst`) and the design review (`design_review.rst`) |
| `rtl/` | The RTL, one module per file, and `rtl/models/`, the simulation models of the macros and kit cells |
| `model/`, `tb/`, `tests/` | The bit-exact reference model, the testbench, the generated test cases, the own checks' benches and patches, and `tb/pending`, the list of open items |
| `constraints/` | Constraints for the `func` and `scan` modes and the flow's own, and each part's core clock period (`period_850.sdc`, `period_950.sdc`, `period_rev3.sdc`) |
| `flow/` | One script per layout stage, the flow's settings, each part's own settings (`part_850.tcl`, `part_950.tcl`, `part_rev3.tcl`) and the decap capacitance table |
| `scripts/` | The project's own checks and reports |
| `signoff/` | The sign-off configurations of release 1.1, revision 2, the 950 MHz part and revision 3 with their shared settings, the strap-end drop analysis and the locked limits of each |
| `eco/` | Revision 2: the patches to the RTL, the model and the testbench, the plan that maps the change onto spare cells, and the ECO script; and revision 3's patches: the SRAM wrappers (`rev3.patch`), the register crossing (`rev3_crossing.patch`) and the tests that its testbench adds (`rev3_tb.patch`) |
| `views/` | Revision 2's hand-off text views: LEF, SS and FF Liberty of both modes, SDC for each mode and corner, and the routed timing reports |
| `views_950/`, `views_rev3/` | The 950 MHz part's and revision 3's hand-off views: the same files, the spare lists and the scan-mode skew between the clock pins. Their netlists, GDS and SPEFs are built by `make PART=950 views` and `make PART=rev3 views` |
| `runs/` | The table of runs, a record of each run that decided something, the release records' checksums, and sign-off's own worst paths of the release runs (`runs/signoff_paths/`) |
| `tools/` | Everything that names a particular tool |
