R19 to R21: release 1.1
=======================

Release 1.1 keeps release 1.0's RTL, outline and targets, and changes the constraints, the clock tree,
the hold repair, the grid and the hand-off. R18 built its layout, and R19 ran the whole sign-off on it,
with ``--record``, in the working build at commit 8c47657. R20 ran ``make signoff`` on a fresh clone of the
release commit with an empty build folder, and R21 the release run on that build.

Before and after
----------------

The release 1.0 figures come from R11, whose layout R16 rebuilt for that release, except where the row
says otherwise. Slack is sign-off's. The worst loop slack is the ``accumulate_loop`` group's, timed by
``make correlation`` on sign-off's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 1.1 (R19)
   * - Hold buffers
     - 4,086: 2,250 BUFx2 and 1,836 BUFx4
     - 1,319: 619 BUFx2, 478 HB2xp67, 107 HB3xp67, 115 HB4xp67; 298 at SRAM inputs, 82 at scan inputs
   * - Clock buffers by size
     - 709 BUFx12
     - 556: 325 BUFx4, 102 BUFx6f, 62 BUFx8, 19 BUFx12, 32 BUFx12f, 16 BUFx16f
   * - Clock-tree power (buffers and clock gates)
     - 3.7 mW
     - 2.2 mW
   * - Standard-cell power, fill and taps included
     - 8.0 mW
     - 7.7 mW
   * - Total power at the workload (limit 66.4)
     - 67.4 mW
     - 65.7 mW
   * - Setup slack, func SS
     - +43.7 ps
     - +50.6 ps
   * - Hold slack, FF, both modes
     - +9.7 ps
     - +10.1 ps
   * - Worst loop slack, sign-off's extraction (flow's)
     - +53.5 ps (+44.9 ps)
     - +62.3 ps (+53.7 ps)
   * - Skew among one cell's loop registers, worst cell, SS late
     - 46.0 ps, cell (3,2), by the new clock check on the 1.0 layout
     - 2.7 ps, cell (2,1)
   * - Static drop, three points per strap, VDD / VSS
     - 2.34% / 1.94%
     - 1.20% / 1.22%
   * - Static drop, strap ends alone, VDD / VSS
     - 3.21% / 2.86%
     - 2.05% / 2.05%
   * - Cell area (sign-off)
     - 5,768.6 um2
     - 5,492.6 um2
   * - Final utilization (sign-off)
     - 61.0%
     - 59.3%
   * - Spare cells
     - none
     - 434 in 31 clusters, with 31 tie cells
   * - Decap
     - none
     - 15,421 cells, 50.2 pF
   * - Synthesized cells
     - 35,736
     - 35,035
   * - Placed logic cells (sign-off)
     - 42,649
     - 39,624

Causes and fixes
----------------

Most of the 1.0 hold buffers had two causes. The SRAM macros' hold time took the slow corner's factor at
FF too, 82 ps where the kit's own flops give 50 ps, and the flow padded every SRAM input for it. The scan
chains were ordered by place alone, so a shift hop often crossed between clock leaves. Each corner now has
its own macro derates, and the chains are ordered again by clock leaf once the tree is built: 298 and 82
hold buffers are left at those inputs, against about 1,200 and 880. R18 gives the rest: how the global
route's repair and HB1xp67 drove the count, and how the layout reached 1,319.

The 1.0 tree was built of BUFx12 alone, with each leaf then matched to the mean arrival by a further
BUFx12. The tree builder now sizes each buffer for its load, and the lag buffers go only where the launched
paths keep 60 ps of setup slack. Each array cell's 34 loop registers share one leaf, so their skew is
under 3 ps in every cell, where 1.0 had up to 46 ps between branches under one gate.

The supplies, fed at the strap ends alone, dropped 3.21% in 1.0. M8 and M9 are now pairs of 2 um straps
every 6 um, and the M9 straps and pins run to the die edge, where the LEF no longer covers them with an
obstruction.

The scan mode now times both resets as the tester drives them, and both clocks as one tester clock. On
the 1.0 layout that showed 11 hold misses across the clocks at FF (worst -67.4 ps, the request
synchronizer) and one on ``core_rst_n`` (-8.4 ps). The flow now repairs them, and R19 meets hold in the
scan mode.

Sign-off
--------

R19, the whole sign-off of the R18 layout in the working build, with ``--record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  corners      11 of 11 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  macros       15 of 15 items passed, 901 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  coverage     4 of 4 items passed, 1014 s
   PASS  crossings    10 of 10 items passed, 1015 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1217 s
   PASS  clocks       16 of 16 items passed, 1259 s
   PASS  constrained  19 of 19 items passed, 1260 s
   PASS  exceptions   3 of 3 items passed, 1260 s
   PASS  sdc          21 of 21 items passed, 1260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row dammam_wge:goals:power_mw: remove
             the row
   PASS  faults       1 of 1 items passed, 118 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF FAIL dammam_wge (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna,
     levels, record

On the same layout, the strap-end analysis (``signoff run signoff/dammam_wge_edge_feed.toml --only ir``)
read 2.05% on both rails, 14.4 mV at ``u_quant_rf``, and every own check passed (``make own-checks``):
insertion 274.1 ps late at SS, skew 67.5 ps late at SS, loop skew 2.7 ps at worst, port registers within
14.8 ps of the mean, SLVT 5.10%, 1,319 hold buffers, the eight chains and their shift simulation, the
four-state simulations and the names. ``make check-liberty`` passed in both modes at both corners.
``make correlation`` found the flow's extraction at most 3.3 ps optimistic on hold at critical endpoints
and never on setup, as on release 1.0, so the ECO margins of 0 and 4 ps stand.

What failed or went unchecked
-----------------------------

R19's first attempt failed ``goals`` alone, on the row for the power goal in ``tb/pending``, which covered
nothing once the goal was met. The row was removed. The checks that are not made, and why, are listed in
the integration notes (What is not checked). The SRAM figures are estimates. The four mutant survivors
of release 1.0 survive unchanged.
