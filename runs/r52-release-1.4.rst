R52 to R55: release 1.4
=======================

Release 1.4 adds revision 3, the 950 MHz part with each of the 14 SRAM clock pins gated on its own port's
accesses, beside release 1.1, revision 2 and the 950 MHz part, whose layouts and hand-off files it leaves
unchanged, and corrects the 950 MHz part's hand-off and checks. Its release runs are R54, ``make
signoff`` on a fresh clone of the release commit with an empty build folder, which builds all four
configurations and signs them off, and R55, ``signoff run signoff/dammam_wge_rev3.toml --release`` on
R54's build. R52 and R53 were the same runs on b3acf9d, whose documents were corrected after them.
Revision 3's own runs, R40 to R51, are recorded in ``r40-revision-3.rst``.

The release commit is 8cb4dc2. It holds every document of the release: the README, the plan's section
on revision 3, the interface specification's Revisions row, the integration notes' section on revision
3, review rows R68 to R76 and the record of R40 to R51. Only this record, its rows in the run table, the
excerpts ``runs/signoff_paths/r54_*.txt``, the checksums ``runs/release-1.4.sha256``, the script that
printed the path group table below (``scripts/group_table.py``) and the README's sentence that names the
commit came after it, and a later commit that quotes the project's own message of the final proof
(``equivalence: PASS``) in review row R75 and in the records, where they quoted the proof tool's own
words; it changed no figure, script or view.

The 950 MHz part against revision 3
-----------------------------------

The 950 MHz part's figures are R37's, its final layout, which R38, R52 and R54 rebuilt to the same
bytes, and revision 3's are R48's, its final layout, which R52 and R54 rebuilt with the same committed
views and reports, and with the same bytes as each other. Slack is sign-off's, from
``runs/signoff_paths/r54_dammam_wge_950.txt`` and ``r54_dammam_wge_rev3.txt``, unless the flow's
extraction is named. Both parts run ``core_clk`` at 1.052 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 950 MHz part (R37)
     - Revision 3 (R48)
   * - Setup, func SS
     - +47.4 ps (``path delay``, the crossing bound into ``answer_value[5]``)
     - +40.2 ps (``core_clk``, cell (1,5)'s ``product_exp[2]`` into its ``accumulator[22]``)
   * - Setup, func TT
     - +194.9 ps
     - +185.4 ps
   * - Setup, func FF
     - +244.9 ps
     - +238.4 ps
   * - Setup, scan SS (outputs included)
     - +2,915.3 ps
     - +2,780.3 ps
   * - Setup, scan TT
     - +3,172.2 ps
     - +3,083.9 ps
   * - Setup, scan FF
     - +3,318.6 ps
     - +3,253.0 ps
   * - Hold, func SS and scan SS
     - +26.4 ps
     - +21.7 ps
   * - Hold, func TT and scan TT
     - +16.9 ps
     - +13.3 ps
   * - Hold, func FF and scan FF
     - +6.9 ps (``fetch_act[56]`` into ``fetch_act[59]``'s scan input)
     - +9.4 ps (``act_tdata[67]`` into ``u_act_in.skid_beat[67]``)
   * - Sign-off's groups, setup at func SS: ``accumulate_loop``, ``core_clk``, ``path delay``, ``apb_clk``
     - +59.9, +50.4, +47.4, +1,539.4 ps
     - +50.5, +40.2, +133.5, +1,781.2 ps
   * - Sign-off's groups, hold at func FF: ``core_clk``, ``accumulate_loop``, ``apb_clk``
     - +6.9, +8.8, +22.1 ps
     - +9.4, +10.1, +15.9 ps
   * - Loop's worst cell, sign-off's report and the flow's extraction
     - (1,2), +59.9 ps; (1,2), +44.5 ps
     - (3,2), +50.5 ps; (1,5), +34.1 ps
   * - Clock insertion, late, SS and FF
     - 283.7 ps, 181.7 ps
     - 268.4 ps, 175.0 ps
   * - Clock skew, late, SS and FF (limit 80 ps; revision 3's target 65 ps)
     - 77.1 ps, 61.2 ps
     - 56.0 ps, 51.4 ps
   * - Port registers from the mean arrival, SS and FF (limit 50 ps; revision 3's target 30 ps)
     - 41.7 ps, 26.9 ps, at ``u_core_rst.second_stage``
     - 22.5 ps, 12.2 ps, at ``u_grad_out.entry_valid[1]``
   * - Hold buffers (limit 1,500; revision 3's target 1,150)
     - 1,490 (458 at SRAM inputs, 95 at scan inputs)
     - 1,042 (371 at SRAM inputs, 67 at scan inputs)
   * - SLVT share of the logic cells
     - 11.39% of 40,775
     - 9.12% of 40,388
   * - Synthesized cells, sign-off's count
     - 36,019
     - 36,175
   * - Placed logic cells
     - 40,775
     - 40,388
   * - Clock gates (ICG cells in the final netlist)
     - 40
     - 54, the 14 SRAM clock gates among them
   * - Cells that drive nothing, spares aside
     - 11
     - 0
   * - Utilization, starting and final
     - 54.12%, 59.74%
     - 54.13%, 59.63%
   * - Power at the workload, TT, over the whole run at 1.052 ns (goal 74.2 mW and 50.0 mW)
     - 71.2 mW
     - 46.6 mW (predicted 46.9 mW)
   * - Each tile SRAM, Liberty
     - 2.70, 2.74, 2.70, 2.71 mW
     - 1.98, 2.02, 1.97, 1.98 mW
   * - Each gradient bank, Liberty
     - 5.24, 5.25, 5.24, 5.25 mW
     - 0.26 mW each
   * - Quantizer register file, Liberty
     - 5.25 mW
     - 3.81 mW
   * - Macros, Liberty and assumed
     - 37.1 mW and 22.5 mW
     - 12.8 mW and 22.5 mW
   * - Clock tree, its buffers and clock gates
     - 2.8 mW (702 cells)
     - 2.7 mW (657 cells)
   * - Standard cells
     - 8.8 mW
     - 8.6 mW
   * - Static drop, three points per strap
     - 1.30% VDD, 1.31% VSS
     - 1.06% VDD, 1.07% VSS
   * - Static drop, strap ends alone
     - 2.21% VDD, 2.21% VSS
     - 1.82% VDD, 1.82% VSS
   * - Spare cells
     - 465 in 31 clusters with a tie cell each; 62 flops, 29 gated and 33 free-running; none in use
     - 465 in 31 clusters with a tie cell each, of the same kinds in each region; 62 flops, 27 gated and
       35 free-running; none in use

The power rows come from ``make PART=950 power-split`` and ``make PART=rev3 power-split`` on R54's
sign-off runs, and equal R37's and R49's. They are estimates on the kit's abstract macro views, which charge
every clock edge alike: a production SRAM stops its own clock when it is not enabled, so on silicon the
saving would be smaller. The clock rows come from the project's clock check (``make own-checks``) in R54,
and the drop rows from sign-off's ``ir`` check and ``make signoff-edge-feed`` in R54.

The worst slack of each path group of the routed timing reports, on the flow's extraction
(``views_950/timing/`` and ``views_rev3/timing/``; rows printed by ``scripts/group_table.py``). Setup is
at func SS and hold at func FF; a group that a report leaves untimed says so.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup, 950 MHz part
     - Setup, revision 3
     - Hold, 950 MHz part
     - Hold, revision 3
   * - all groups
     - +36.8 ps
     - +27.3 ps
     - +7.4 ps
     - +9.2 ps
   * - ``accumulate_loop``
     - +44.5 ps
     - +34.1 ps
     - +8.9 ps
     - +10.6 ps
   * - ``multiply``
     - +42.3 ps
     - +41.7 ps
     - +11.1 ps
     - +10.5 ps
   * - ``multiply_to_loop``
     - +36.8 ps
     - +28.6 ps
     - +18.3 ps
     - +19.7 ps
   * - ``act_in``
     - +104.2 ps
     - +88.9 ps
     - +18.5 ps
     - +11.4 ps
   * - ``act_out``
     - +80.1 ps
     - +166.7 ps
     - +53.0 ps
     - +72.6 ps
   * - ``err_in``
     - +99.2 ps
     - +93.7 ps
     - +18.3 ps
     - +12.3 ps
   * - ``err_out``
     - +87.2 ps
     - +180.3 ps
     - +54.0 ps
     - +68.9 ps
   * - ``grad_in``
     - +51.5 ps
     - +90.1 ps
     - +47.1 ps
     - +28.4 ps
   * - ``grad_out``
     - +122.7 ps
     - +139.0 ps
     - +42.0 ps
     - +43.2 ps
   * - ``apb_in``
     - +1,523.2 ps
     - +1,766.7 ps
     - +26.6 ps
     - +25.8 ps
   * - ``apb_out``
     - +2,085.2 ps
     - +1,944.0 ps
     - +79.4 ps
     - +79.7 ps
   * - ``into_act_tile``
     - +213.2 ps
     - +324.9 ps
     - +32.7 ps
     - +30.0 ps
   * - ``out_of_act_tile``
     - +505.9 ps
     - +489.6 ps
     - +133.4 ps
     - +156.4 ps
   * - ``into_err_tile``
     - +324.3 ps
     - +395.4 ps
     - +33.6 ps
     - +28.8 ps
   * - ``out_of_err_tile``
     - +523.7 ps
     - +520.1 ps
     - +139.6 ps
     - +152.6 ps
   * - ``into_quant_rf``
     - +339.2 ps
     - +402.7 ps
     - +38.8 ps
     - +26.8 ps
   * - ``out_of_quant_rf``
     - +571.7 ps
     - +576.6 ps
     - +130.5 ps
     - +120.6 ps
   * - ``into_grad_bank``
     - +284.7 ps
     - +283.0 ps
     - +16.1 ps
     - +9.2 ps
   * - ``out_of_grad_bank``
     - +397.6 ps
     - +406.4 ps
     - +137.6 ps
     - +145.5 ps
   * - ``cdc_apb_to_core``
     - +40.2 ps
     - +120.8 ps
     - not timed
     - not timed
   * - ``cdc_core_to_apb``
     - +750.0 ps
     - +757.5 ps
     - not timed
     - not timed
   * - ``reset_apb``
     - +4,813.5 ps
     - +4,813.8 ps
     - not timed
     - not timed
   * - ``reset_core``
     - +648.2 ps
     - +690.7 ps
     - not timed
     - not timed
   * - ``clock_gating``
     - +51.5 ps
     - +90.1 ps
     - +65.3 ps
     - +71.9 ps
   * - ``core_clk``
     - +39.1 ps
     - +27.3 ps
     - +7.4 ps
     - +10.2 ps
   * - ``apb_clk``
     - +3,941.2 ps
     - +3,840.9 ps
     - +21.6 ps
     - +13.0 ps

Release runs
------------

R52 is ``make signoff`` on a fresh clone of b3acf9d with an empty build folder, in a sibling folder of
the working checkout, on a machine whose build cache was empty. It built the four configurations from
synthesis in three lanes side by side, each lane's sign-off at four jobs, and ended with SIGNOFF PASS for
all four and PASS on every lane in 71 min. R53 is ``signoff run signoff/dammam_wge_rev3.toml --release``
on R52's build, which passed. Reading R52's logs against the documents then found three errors in them
(review rows R74 to R76): revision 3's split of gated and free-running spare flops, sign-off's ``rtl``
check left unnamed as a partial proof, and the plan's statement on which gating faults the testbench
sees. Commits 1efcb98 and 8cb4dc2 corrected the documents and changed no script, source or view, so
R52's and R53's figures stand, but their commit was no longer the release commit.

R54 is ``make signoff`` on a fresh clone of 8cb4dc2 with an empty build folder, and R55
``signoff run signoff/dammam_wge_rev3.toml --release`` on R54's build. R54 took 74 min 55 s, with R53
beside it for its first half hour and CI's run for a quarter hour. Every lane ended in PASS, and each
configuration's sign-off ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      15 of 15 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36019 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5561.7 wire_length_um=2.8258e+05 power_mw=71.169 period_ns=1.052
     setup_slack_ns=0.047375 hold_slack_ns=0.006926 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_950: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36175 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5543.2 wire_length_um=2.7463e+05 power_mw=46.594 period_ns=1.052
     setup_slack_ns=0.040164 hold_slack_ns=0.009351 timed_endpoints=30209 exceptions=19
     excepted_endpoints=12278 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_rev3: 31 passed; not applicable: frozen, antenna, levels

Release 1.1's database, DEF, GDS, netlist and SPEFs matched its record (``check-release-1.1: PASS``), all
16 of revision 2's hand-off files had release 1.2's checksums and all 20 of the 950 MHz part's had R37's
(``check_record: PASS``, the four path reports by their bodies). Revision 3's text views, path reports
and spare lists equal the ones committed from R48 (sign-off's ``rebuilt``), and its 20 hand-off files
equal R52's, as recorded below and in ``runs/release-1.4.sha256`` (``check_record: PASS`` on R54's
build). The project's own checks passed on all four layouts: clock tree, threshold-voltage share,
utilization, scan chains and shift, hold buffers, the four-state reset simulation at each part's period
and names; the CLEAR cover at each part's period; the Liberty views in a parent, pin access, the scan-mode skew of each layout against the committed ``scan_skew.txt``, the 950 MHz part's
and revision 3's pins against revision 2's, and the strap-end drop of each layout (2.05% for release 1.1
and revision 2, 2.21% for the 950 MHz part, 1.82% for revision 3). On revision 3 alone, ``make
check-gating`` (14 pins, 16,080 edges against 49,980 ungated on the workload run, no mismatch on the
workload and stall runs, and both faults caught), ``make check-unloaded`` (no cell drives nothing) and
``make final-equivalence`` (``equivalence: PASS``, with ``scan_en`` at 0) passed. In release 1.1's
lane, ``make readout-mutant`` killed the ``pipeline_busy`` mutant at 1.176 and 1.052 ns with seeds 1 and
2, and its self-test failed as it must on a mutant that changes only a comment.

R55 ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36175 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5543.2 wire_length_um=2.7463e+05 power_mw=46.594 period_ns=1.052
     setup_slack_ns=0.040164 hold_slack_ns=0.009351 timed_endpoints=30209 exceptions=19
     excepted_endpoints=12278 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_rev3: 31 passed; not applicable: frozen, antenna, levels

It took 28 min 28 s, alone on the machine.

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of b3acf9d in 16 min 34 s, beside R52's
first quarter hour, and on a fresh clone of the release commit 8cb4dc2 in 14 min 55 s, beside R54's
second half.

Sign-off's own worst setup, hold and loop paths of R54's four sign-off runs are in
``runs/signoff_paths/r54_*.txt``, excerpted by ``scripts/signoff_excerpt.py``. They equal R38's for the
three earlier parts and R49's for revision 3, but for their first line.

What failed or went unchecked
-----------------------------

Nothing failed in R52 to R55. Earlier, CI on a commit before b42a5fd failed because revision 3's patched
sources were not built before its function checks, which b42a5fd fixed; b3acf9d makes ``make signoff``
build the patched sources once before its lanes. The result of CI's run on 8460d75 was lost with the
machine, and so was the build cache, so every figure of this record comes from builds that started empty.

Not checked, as for the other parts: current density, dynamic drop, antennas, crosstalk, DRC beyond
sign-off's 39 of 192 windows, LVS with devices, and the SRAM macros' own timing, power and layout, whose
figures are estimates. Sign-off's ``rtl`` check leaves 384 to 395 compare points of each part to 20,000
random cycles; the project's complete proof ran on revision 3's final netlist only. Every proof holds
``scan_en`` at 0. The gating check runs on revision 3's RTL, and the gates in the netlist rest on its
proof against that RTL and on sign-off's gate-level simulation of the bench. Revision 3's equality with
revision 2 rests on the testbench. Its power saving rests on the kit's SRAM model, which charges every
clock edge; on silicon the saving would be smaller. Four mutants survive in every configuration (26,
96, 106 and 108).

Hand-off files of revision 3
----------------------------

R52 and R54 built these files in ``build/flow_rev3/final/`` of their fresh clones, and R54's equal
R52's. The text views, path reports and spare lists are committed in ``views_rev3/`` from R48, and
sign-off's ``rebuilt`` check holds them equal to the build; R48's GDS, DEF, netlist and SPEFs had no
recorded checksum. The GDS, DEF, netlist and SPEFs are built by ``make PART=rev3
views``. ``python3 scripts/check_record.py --record runs/release-1.4.sha256 --dir build/flow_rev3/final``
compares a build with this list.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Bytes
     - SHA-256
   * - ``dammam_wge.gds``
     - 67,078,392
     - ``0c28a9a0f2106a4c2d360ba8f0776c7d0e92fac3e39747cc800a3f82107fbf2a``
   * - ``dammam_wge.def``
     - 59,733,080
     - ``8387b2a621eea5619cfd483fcc38fa767f371d0e1972dd607b5d839016ba413c``
   * - ``dammam_wge.v``
     - 14,197,446
     - ``6967782257dd263ffca41e636aa8d6c913d2df8fde2bd8df32366f11305823d5``
   * - ``dammam_wge_ss.spef``
     - 47,463,417
     - ``67af44db09b2e671d1ed5d7d4f27d683aa2a49302e6442d86b9ea882369e6ae7``
   * - ``dammam_wge_ff.spef``
     - 47,463,416
     - ``0b6a821a094ccf85ad4835e24a72afa7e76df877a0bac8cab9d3585d2b9a4ffa``
   * - ``dammam_wge.lef``
     - 102,132
     - ``f65e54a4f4e882f6ed001af6c62f1be8090d26f9996d0d930797645e852d012d``
   * - ``dammam_wge_ss.lib``
     - 1,187,122
     - ``8db35a7a57c4fd595353f706af089b2dbe0155c7f4cff3a1dc9e4591d0977cbe``
   * - ``dammam_wge_ff.lib``
     - 1,186,997
     - ``30e5df7c4722a40f26a34364cdb33cae14b9e1c5e8d48f3596f3ba3e2cdb084c``
   * - ``dammam_wge_scan_ss.lib``
     - 1,281,427
     - ``088ff44605a15fd47df06ab3b0cebd5cdbbd5769c18cb2c1cc1ceae6ac5bb6fb``
   * - ``dammam_wge_scan_ff.lib``
     - 1,288,084
     - ``c1ec896e7b7178578a7030c71d8508d50a429f572ce84a01685d6bcc1d6364c3``
   * - ``dammam_wge_func_ss.sdc``
     - 391,003
     - ``847fc97e10045dc51ca18d4dad9d2f1c8953e46c55d0ff9a58df5e5bce504370``
   * - ``dammam_wge_func_ff.sdc``
     - 395,893
     - ``29810d890bacccfc661a2cb4fce854cb723b99895753251710c4893dcbd55e80``
   * - ``dammam_wge_scan_ss.sdc``
     - 394,677
     - ``d611959ed7f34df0718610a7bbee2475e1e19bc7f2a2984b60089abafe553a24``
   * - ``dammam_wge_scan_ff.sdc``
     - 399,597
     - ``1f0b895dfc942ec30da5fe14b6544bd837dc9f38164347d67cbe60d61dac13b5``
   * - ``timing/func_ss.rpt``
     - 264,710
     - ``4d50b13707cec76004e60a255419ffc6681e3d884620397f64ccba5a56b85496``
   * - ``timing/func_ff.rpt``
     - 248,173
     - ``144da639ef12b0ed292aeab369357e1523044fab7e754a0793bfb6316da1c745``
   * - ``timing/scan_ss.rpt``
     - 293,837
     - ``61e36b909ca4941f88f2331c4bd8efd83a0157d1f582bcee7c4980dab6588129``
   * - ``timing/scan_ff.rpt``
     - 294,392
     - ``ef418847953d66a8b285ddf0e28da09971a6f2f4894473963af855c4688c0eb8``
   * - ``spares.tsv``
     - 30,510
     - ``1edc13089135a897cbb93e4ab62043d82394b6551b56365a47d2da3c236b1f80``
   * - ``spare_clusters.tsv``
     - 1,584
     - ``210aa1be94a8a0018599980b265d40f81676c9518850759d52fa51678352f855``
