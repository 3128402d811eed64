R38 and R39: release 1.3
========================

Release 1.3 adds the 950 MHz part beside release 1.1 and revision 2, whose layouts and views it leaves
unchanged. Its runs are R38, ``make signoff`` on a fresh clone of the release commit with an empty build
folder, which builds and signs off all three configurations, and R39,
``signoff run signoff/dammam_wge_950.toml --release`` on R38's build. The 950 MHz part's own runs, R31 to
R37, are recorded in ``r31-950-mhz.rst``.

The release commit c40aea6 holds the part's layout scripts, checks and views, but not its documents. Its
README still described release 1.2.1. The plan's section on the part, the integration notes' section,
review rows R62 to R67, this record, the record of R31 to R37 and their rows in the run table came in the
later commits 31edf2f and 7b1309e (``git show --stat`` of each).

Revision 2 against the 950 MHz part
-----------------------------------

Revision 2's figures are R25's, which R29 repeated, and the 950 MHz part's are R37's, the final layout's.
Slack is sign-off's unless the flow's extraction is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 2 (1.176 ns)
     - 950 MHz part (1.052 ns)
   * - Setup, func SS
     - +50.6 ps
     - +47.4 ps
   * - Setup, func FF
     - +337.8 ps
     - +244.9 ps
   * - Setup, scan SS (outputs included)
     - +2,859.0 ps
     - +2,915.3 ps
   * - Setup, scan FF (outputs included)
     - +3,299.2 ps
     - +3,318.6 ps
   * - Hold, func SS and scan SS
     - +18.9 ps
     - +26.4 ps
   * - Hold, func FF and scan FF
     - +10.1 ps
     - +6.9 ps
   * - ``multiply_to_loop``, setup, flow's extraction
     - +40.8 ps
     - +36.8 ps
   * - ``core_clk``, setup, flow's extraction
     - +43.7 ps
     - +39.1 ps
   * - ``accumulate_loop``, setup, flow's extraction
     - +53.7 ps
     - +44.5 ps
   * - ``multiply``, setup, flow's extraction
     - +84.0 ps
     - +42.3 ps
   * - ``clock_gating``, setup, flow's extraction
     - +111.6 ps
     - +51.5 ps
   * - ``grad_in``, setup, flow's extraction
     - +111.6 ps
     - +51.5 ps
   * - ``act_in``, setup, flow's extraction
     - +150.5 ps
     - +104.2 ps
   * - ``err_in``, setup, flow's extraction
     - +153.6 ps
     - +99.2 ps
   * - Loop's worst cell, flow's and sign-off's extraction
     - (1,7), +53.7 and +62.3 ps
     - (1,2), +44.5 ps, and (1,2), +55.4 ps
   * - SLVT share of the logic cells
     - 5.10% of 39,624
     - 11.39% of 40,775
   * - Synthesized cells
     - 35,290
     - 36,028 (36,019 in sign-off's count)
   * - Placed logic cells
     - 39,624
     - 40,775
   * - Hold buffers
     - 1,319 (298 at SRAM inputs, 82 at scan inputs)
     - 1,490 (458 at SRAM inputs, 95 at scan inputs)
   * - Utilization, starting and final
     - 53.8%, 59.3%
     - 54.1%, 59.7%
   * - Clock insertion, late, SS and FF
     - 274.1 ps, 174.0 ps
     - 283.7 ps, 181.7 ps
   * - Clock skew, late, SS and FF
     - 67.5 ps, 51.2 ps
     - 77.1 ps, 61.2 ps
   * - Power at the workload, TT
     - 65.7 mW over 4,190.7 ns
     - 71.2 mW over the same run at 1.052 ns (3,756.2 ns)
   * - Power split, cells, clock tree, macros
     - 7.7, 2.2, 55.8 mW
     - 8.8, 2.8, 59.6 mW
   * - Static drop, three points per strap
     - 1.20% VDD, 1.22% VSS
     - 1.30% VDD, 1.31% VSS
   * - Static drop, strap ends alone
     - 2.05% VDD, 2.05% VSS
     - 2.21% VDD, 2.21% VSS
   * - Spare cells
     - 434 in 31 clusters with 31 tie cells, 31 flops, 30 gated, 12 cells in use
     - 465 in 31 clusters with 31 tie cells, 62 flops, 29 gated and 33 free-running, none in use

At 1.052 ns each group would lose about 124 ps if nothing else changed, so revision 2's +84.0 ps on
``multiply`` would become -40 ps. The part keeps +42.3 ps there because synthesis at the shorter period
chose faster cells (SLVT 11.42% of the synthesized cells against release 1.1's 9.24% at 1.176 ns, and
11.39% against 5.10% in the final layouts) and the broadcast nets' buffers stay beside the cells that
they drive (R32 to R33, -105.3 to +3.8 ps at placement).


Release runs
------------

R38 is ``make signoff`` on a fresh clone of c40aea6 with an empty build folder, in a sibling folder of
the working checkout. It took 2 h 44 min on 8 threads, with CI's own run on the same machine for its first
half hour. Each configuration's sign-off ended:

.. code-block:: text

   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      16 of 16 items passed, 5 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36019 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5561.7 wire_length_um=2.8258e+05 power_mw=71.169 period_ns=1.052
     setup_slack_ns=0.047375 hold_slack_ns=0.006926 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_950: 31 passed; not applicable: frozen, antenna, levels

Release 1.1's database, DEF, GDS, netlist and SPEFs matched its record (``check-release-1.1: PASS``), and
all 16 of revision 2's hand-off files had release 1.2's recorded checksums. Revision 2's ECO plan used
the same 12 spares and rerouted the same 41 nets, with no clock net changed. The 950 MHz part's
``record`` check held R38's figures within 2% of R36's row. The own checks passed on all three layouts:
clock tree, threshold-voltage share, utilization, scan chains and shift, hold buffers, four-state reset
simulation and names, the Liberty views in a parent, pin access, the scan-mode skew of each layout, the
950 MHz part's pins against revision 2's and its scan skew against ``views_950/scan_skew.txt``, and the
strap-end drop of each layout (2.05% on both rails for release 1.1 and revision 2, and 2.21% for the 950
MHz part). On the 950 MHz part the own checks read R37's figures: skew 77.1 ps at SS, port registers
within 41.7 ps of the mean arrival, 1,490 hold buffers and SLVT at 11.39%.

The four-state reset simulation and the CLEAR cover did not run at the 950 MHz part's period. The
four-state reset testbench fixed a ``core_clk`` period of 1.176 ns, so it simulated the 950 MHz part's
final netlist at 1.176 ns. ``make clear-cover`` took its period from revision 2's design file (1.176 ns)
and ran on revision 2's sources alone, in the 850 MHz half of ``make signoff``. Commit e20a624 makes both
read the part's design file. In R40, ``make clear-cover`` passed at 1.176 ns,
``make PART=950 clear-cover`` passed at 1.052 ns with two cycles in which a saturation met a ``CLEAR`` and
the bit set after both, and ``make PART=950 check-xprop`` passed at 1.052 ns on the 950 MHz part's RTL and
final netlist, with 510 samples of 14 control outputs and none unknown.

R39 is ``signoff run signoff/dammam_wge_950.toml --release`` on R38's build, which started when R38's
sign-off of the 950 MHz part ended, beside R38's own checks. It ended:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36019 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5561.7 wire_length_um=2.8258e+05 power_mw=71.169 period_ns=1.052
     setup_slack_ns=0.047375 hold_slack_ns=0.006926 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_950: 31 passed; not applicable: frozen, antenna, levels

It took 35 min.

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of c40aea6 in 31 min 17 s, beside R38's first
half hour. Uncontended, its steps add up to about 20 minutes.

Not checked, as for revision 2: current density, dynamic drop, antennas, crosstalk, DRC beyond sign-off's
39 of 192 windows, LVS with devices, and the SRAM macros' own timing, power and layout. The macros' figures
are estimates. Sign-off's mutant draws did not fall on the CLEAR logic, whose mutant ``make clear-cover``
covers for revision 2's RTL.

Hand-off files of the 950 MHz part
----------------------------------

R38 built these files in ``build/flow_950/final/`` of its fresh clone, and each equals R37's. The text
views, the compressed netlist and the spare lists are committed in ``views_950/``, where sign-off's
``rebuilt`` check holds them equal to the build. The GDS, DEF, netlist and SPEFs are built by
``make PART=950 views``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Bytes
     - SHA-256
   * - ``dammam_wge.gds``
     - 68,033,234
     - ``f66aac1b9b0ba1dca3811bf7f6f3344c0171688c27c87740b405c143d716238a``
   * - ``dammam_wge.def``
     - 60,383,514
     - ``03350f68a5568e275ad906a4caee26ace873fb9955f6ea0c9b4495d029855364``
   * - ``dammam_wge.v``
     - 14,296,167
     - ``fb1edbe6968021a6a440680eae20286cd773b62d8c19e9b011fd78b8a6027fd4``
   * - ``dammam_wge.v.gz``
     - 1,026,052
     - ``ed70622988ac67a7675893e1375d47743bdceb98828cd5a8b496a2ee93fca9b7``
   * - ``dammam_wge_ss.spef``
     - 48,490,853
     - ``cd4da09dc811173d1549747dd4ffeff57c049693d52ec9a6962baab5ca4ed6e2``
   * - ``dammam_wge_ff.spef``
     - 48,490,901
     - ``623ec75012be2f5ea7be4f341eda206c8f8c22d91dcf48633dd074c8541517c8``
   * - ``dammam_wge.lef``
     - 102,214
     - ``373ce1abf0a33265138a1017c5dbfa821c0dffe29e0d1d2409716ea1cc50d14c``
   * - ``dammam_wge_ss.lib``
     - 1,177,372
     - ``489aeed0b086ec6916be109a31bd561d28c523cfaf4c5b9ff9b73dd46f36339e``
   * - ``dammam_wge_ff.lib``
     - 1,184,696
     - ``f3fb5034d677141031df4cb9f467618cc3059afc5696aebf19af6d1a5437c3a9``
   * - ``dammam_wge_scan_ss.lib``
     - 1,266,932
     - ``0868a736756adf6ee897113cf757bceb1330aa96467c87554fd30871fe3f42d9``
   * - ``dammam_wge_scan_ff.lib``
     - 1,288,246
     - ``f46b915a02427a6cbee22656f79b7612fbc4208d107f5850f7f23cd4a1445ab3``
   * - ``dammam_wge_func_ss.sdc``
     - 381,223
     - ``aa5033565482870c1227ce0aaceb59a66bcd3e4e6214355dd7b66f97430c908f``
   * - ``dammam_wge_func_ff.sdc``
     - 402,413
     - ``2abd3de76e21252b4324db740407ead29e0d7d85f732d81a5f37e03c9dec3193``
   * - ``dammam_wge_scan_ss.sdc``
     - 384,837
     - ``85400b6ec05e2e1b6c7239c879c5b2f0dea74f91056a7e96aca8c9904c7df945``
   * - ``dammam_wge_scan_ff.sdc``
     - 406,157
     - ``a8c492ab1dc329c514589acf105080aab52a26a287274126cf56caa2240ef4dd``
   * - ``timing/func_ss.rpt``
     - 264,873
     - ``4261e7d3d3dbb07d73b6aef9a7f8f4b1e6519ed6e25948da140c0dd596aa8eb8``
   * - ``timing/func_ff.rpt``
     - 252,917
     - ``203e22b3173219e4e7c24cf7ff8bd6669748f948447a0e0ce64795d221dad17e``
   * - ``timing/scan_ss.rpt``
     - 302,274
     - ``9c680170f0ca1d1d9bb631424b6ba96fb1bc6ef6dba7b88b0a0edc69c7e1d727``
   * - ``timing/scan_ff.rpt``
     - 304,231
     - ``346c5f0d71c04e3ce4c406c522900aa6942957e0ffe5932c57fe9e4e511396c6``
   * - ``spares.tsv``
     - 30,518
     - ``619605d112f0122b674990e3984ed66e966899f86c8dfe58437b1a54cd42e4d9``
   * - ``spare_clusters.tsv``
     - 1,585
     - ``41a07af5c5c223fd1b9b0f9753d7778519d4e48e39c56d674d8b7d51231dac82``
