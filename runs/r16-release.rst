R12 to R17: release 1.0
=======================

Release 1.0 is commit ed73626, the layout of R11 rebuilt from a clean checkout.

Runs
----

R12 was ``make signoff`` on a fresh clone of 5fac4a3 with an empty build folder, and R13 the release run
``signoff run signoff/dammam_wge.toml --release`` on the same build. Both ended in SIGNOFF PASS. Two
builds of the same layout, R11's and R12's, then gave equal DEF, SPEF and netlists, but GDS files that
differed in 1,272 bytes, all in the structures' time stamps. Commit cfaf471 writes the GDS without time
stamps, and R14 and R15 repeated R12 and R13 on a fresh clone of it, again both SIGNOFF PASS. The
hand-off LEF, Liberty and constraints still began with a line naming the layout tool. Commit ed73626
leaves that line out, and R16 and R17 repeated the two runs on a fresh clone of it:

.. code-block:: text

   R16, make signoff (28 minutes on 8 threads):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 146 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35736 die_area_um2=17523
   core_area_um2=16388 cell_area_um2=5768.6 wire_length_um=2.7921e+05 power_mw=67.436 period_ns=1.176
   setup_slack_ns=0.04373 hold_slack_ns=0.009692 timed_endpoints=30162 exceptions=23
   excepted_endpoints=23834 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 31 passed; not applicable: frozen, antenna, levels
   own-checks: PASS

   R17, signoff run signoff/dammam_wge.toml --release (25 minutes on 8 threads):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 126 s
   PASS  record       17 of 17 items passed, 0 s
   figures: (as in R16)
   SIGNOFF PASS dammam_wge: 31 passed; not applicable: frozen, antenna, levels

Every figure of R12 to R17 equals R11's. The own checks in R16:

.. code-block:: text

   clock_tree ss: core_clk insertion 270.4 ps nominal, 289.8 ps late, 251.1 ps early
   clock_tree ss: core_clk skew 65.0 ps nominal, 66.6 ps late, 63.4 ps early, 102.0 ps from earliest early to latest late
   clock_tree ff: core_clk insertion 170.1 ps nominal, 182.2 ps late, 158.0 ps early
   clock_tree ff: core_clk skew 52.3 ps nominal, 54.3 ps late, 50.4 ps early, 74.6 ps from earliest early to latest late
   check_vt_share: PASS, SLVT 4.05% of 42649 logic cells, limit 25%
   check_scan_chains: PASS balance: core chains of 804 to 805 flops, bound 8 (1% of the mean 804.3)
   scan_shift: PASS, every chain shifted the pattern twice through
   xprop rtl: PASS, 517 samples of 14 control outputs, none unknown
   xprop netlist: PASS, 517 samples of 14 control outputs, none unknown
   own-checks: PASS

CI (``.ci/run`` with an empty HOME) passed on fresh clones of 32395aa (10 minutes 42 seconds), cfaf471
(9 minutes 51 seconds) and ed73626 (9 minutes 20 seconds).

Hand-off files
--------------

``make views`` builds every file below into ``build/flow/final/``, and ``make timing-reports`` the timing
reports. The text views are committed in ``views/``, where ``rebuilt`` holds them equal to R16's build.
The GDS, SPEF, DEF and netlist of R14 and R16 are equal byte for byte to those of the working build of
the same scripts, so their checksums hold for any build of ed73626 with the pinned tools and thread
counts.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - File
     - Bytes
     - SHA-256
   * - ``dammam_wge.gds``
     - 73,343,492
     - ``9eabf0dd1b879ca60e9446b731d97f2f31c520dae1794e8709d58bf38dc652d7``
   * - ``dammam_wge_ss.spef``
     - 48,665,035
     - ``347925aec77ee50b27287611245a2847ebe9027f59e68284b275edf5411eb488``
   * - ``dammam_wge_ff.spef``
     - 48,665,074
     - ``70eb3d8e2752b9a3eb051a22aa8da641046c7e6e2412f028b418a78a812d8e67``
   * - ``dammam_wge.def``
     - 67,516,975
     - ``fa90cbee601c1386ee11b090bb1c99299c09e359d738c36d30d35adce307201f``
   * - ``dammam_wge.v`` (in ``views/`` compressed)
     - 17,444,821
     - ``fe50557b83b5823d68fd592d7897e805cc07139840d9083d9cade3806baedfff``
   * - ``views/dammam_wge.v.gz``
     - 1,237,164
     - ``2bf601f7109ed6038a7825537e0aade5bc4a9d06622f21a389036b2f5b279404``
   * - ``views/dammam_wge.lef``
     - 79,241
     - ``f3e8aea6d61b5131db06f8da2a41995025a06f4e3c3ff648aec3cc5a4e08efa5``
   * - ``views/dammam_wge_ss.lib``
     - 1,170,340
     - ``c9454cf7bfa8bb5eba1e4a6f96d0e32c571cc26bf362c949f49a3a72f402a800``
   * - ``views/dammam_wge_ff.lib``
     - 1,152,328
     - ``d90602241c3c696102c68d5d29f10fb4ddbd1900fc87a93cc6b7ce788c8fd458``
   * - ``views/dammam_wge_func.sdc``
     - 422,740
     - ``1bcaabd18942ebf9a7bec7bf8eea492001f83149789e4ddfdd32d7168827e8e7``
   * - ``views/dammam_wge_scan.sdc``
     - 423,932
     - ``f07f7fa6c04e7edf682c36c411aa9bc5422ececcb9b657bedf7fb916e0a3e6b4``
   * - ``views/timing/func_ss.rpt``
     - 223,138
     - ``b1a6222253eca85cfc0bc441516731bf48705e5d5e1d18d9a3868029506125e0``
   * - ``views/timing/func_ff.rpt``
     - 221,468
     - ``29d2d89fcbbd730fa2787eee698af6f54ed0df0d1d04630d78389a1181ffebd9``
   * - ``views/timing/scan_ss.rpt``
     - 239,383
     - ``dbe55505f39e4962d92efb17f4e7c46aa2203b75b0a6af813ff80834eadfd7e3``
   * - ``views/timing/scan_ff.rpt``
     - 241,318
     - ``7b8e7d382eee5a7f2f48bb74911ca236c9776ca0acbbb392c30155cf1c1c5765``

The GDS holds the nine SRAM macros as empty cells, to be replaced by the memory views at chip level.
Figures that rest on the macros' typical view are estimates.

Open
----

Nothing is listed in ``signoff/pending``. Listed, not failing: the four surviving mutants (26, 96, 106,
108), explained in ``r07-verification.rst`` and ``r09-review-cases.rst``; the chain-end rule, which would
accept 16 APB registers whose reset value follows ``apb_psel``, though none ends a chain; and the static
drop with the supplies fed at the straps' ends alone, 3.21% on VDD, which is above the block's 3% and is
given for integration, not signed off.
