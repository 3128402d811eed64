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
     - 434 in 31 clusters, with 31 tie cells (465 cells in all)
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
route's repair and HB1xp67 drove the count, and how the layout reached 1,319. R18's seven layouts held 822
to 1,666 hold buffers, because the placement, which even the register names change, decides which stream
input registers are clocked after the mean arrival and need padding, and the global route's repair added
up to 980 more.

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
and never on setup, as on release 1.0, so the ECO margins of 0 and 4 ps stand. Release 1.2 took the figures
again on revision 2's layout (R25, ``runs/r22-revision-2.rst``): the flow is never optimistic on setup at
critical endpoints and at most 3.9 ps optimistic on hold, which the same margins cover.

R20, ``make signoff`` on a fresh clone of the release commit, b82813f, with an empty build folder. It
took 2,432 s on 8 threads: the layout, the views, the whole sign-off, the own checks and the strap-end
analysis. Every figure and every hand-off file equals R19's.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  corners      11 of 11 items passed, 234 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  crossings    10 of 10 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 818 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  coverage     4 of 4 items passed, 1090 s
   PASS  macros       15 of 15 items passed, 1112 s
   PASS  constrained  19 of 19 items passed, 1118 s
   PASS  exceptions   3 of 3 items passed, 1118 s
   PASS  clocks       16 of 16 items passed, 1118 s
   PASS  sdc          21 of 21 items passed, 1119 s
   PASS  bench        16 of 16 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1241 s
   PASS  power        4 of 4 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 161 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 31 passed; not applicable: frozen, antenna, levels

The own checks all passed (``own-checks: PASS``), and the strap-end analysis read 2.05% on both rails,
14.4 mV at ``u_quant_rf``.

R21, ``signoff run signoff/dammam_wge.toml --release`` on R20's build:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  corners      11 of 11 items passed, 263 s
   PASS  crossings    10 of 10 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  bench        16 of 16 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 867 s
   PASS  coverage     4 of 4 items passed, 977 s
   PASS  macros       15 of 15 items passed, 977 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  clocks       16 of 16 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1492 s
   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  sdc          21 of 21 items passed, 1493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 169 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 31 passed; not applicable: frozen, antenna, levels

Hand-off files
--------------

``make views`` builds these into ``build/flow/final/``. R19 and R20 gave the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``dammam_wge.gds``
     - 66,203,860
     - ``b09b827026daa51a2466a01798dc7d43bd225339276412a28a391f2bfac060f5``
   * - ``dammam_wge.def``
     - 58,559,308
     - ``2061d334e622283d060c9f51f934e41fea3404c3e1f82546f58c52b44bff733f``
   * - ``dammam_wge.v``
     - 13,641,790
     - ``c0c6638451b7405072e049fb6192e0e477b08c6dfe3a38043eb9c036c5a50d22``
   * - ``dammam_wge_ss.spef``
     - 47,347,667
     - ``b16d43feea61fbf0177a583b51db2e3abbaf080da0820ee9d227b42342424b53``
   * - ``dammam_wge_ff.spef``
     - 47,347,660
     - ``f6b178f0eb70fb704be2b112b69d73caca51158d340f44af3cb25ba5c0b3b43c``
   * - ``dammam_wge.lef``
     - 83,500
     - ``f8363fa4c372537efa302c749799f387ee8c8b46570a6ac2fa9943bfed7e62fc``
   * - ``dammam_wge_ss.lib``
     - 1,152,147
     - ``f86dd049418a57fcc7e6c7f01abe7422583e866c571e324a50a5c60bc09028ec``
   * - ``dammam_wge_ff.lib``
     - 1,173,767
     - ``182738903860e2942cdc43beccccc8a330bb537d7aff38b87ca83172c4d3927f``
   * - ``dammam_wge_scan_ss.lib``
     - 1,242,741
     - ``26792c69e750da992288c2a48774d1b4989432205f1d8d2fd582e39d78b46eb9``
   * - ``dammam_wge_scan_ff.lib``
     - 1,269,419
     - ``6adb7a889b735ca4b248f475b60b32ba92fb8040dca5e564d62b4e16da2743d0``
   * - ``dammam_wge_func.sdc``
     - 403,053
     - ``13e1de2b1b6f769142d6b5a4112b68547d199970ead46799ab8980952f77f658``
   * - ``dammam_wge_scan.sdc``
     - 405,117
     - ``dd7adc8bac65ed67f142e6d104b28188abaf0a523768b15e40004f04b31d9a15``
   * - ``spares.tsv``
     - 28,432
     - ``ebdb64558b8500d0ca44a4a42bd2fe825235a36f75bfb4780f94ea973ec808f3``
   * - ``spare_clusters.tsv``
     - 1,511
     - ``a6fad10e1ce7ad1b4a88a0fe2dd7918f62631fd20bdd1fbb785412dac39e256f``

What failed or went unchecked
-----------------------------

R19 failed ``goals`` alone, on the row for the power goal in ``tb/pending``, which covered nothing once the
goal was met. The row was removed, and R20 and R21 passed with the list empty. The hold-buffer target was
missed by the first R18 layouts (up to 1,666) and met by the last. The checks that are not made, and why,
are listed in the integration notes (What is not checked). The SRAM figures are estimates. The four
mutant survivors of release 1.0 survive unchanged. Weaknesses found on the way and left as they are:

- 29 of the 31 spare flops take the clock of a gated branch, so they clock only while that gate is open.
- The flow sets one SRAM derate for both corners and so reads the macros' SS hold time about 30 ps
  short. Sign-off times each corner with its own derates.
- The mode constraints in ``views/`` are written without a corner and carry the SS derates alone.
- Where the HB delay cells are free depends on whether a stage loads both corners.
- The hold-buffer count moves by hundreds with the placement (R18).
- M9 is left out of the LEF's obstructions, since it holds only the supply pins.
