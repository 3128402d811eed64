R26 and R27: release 1.2
========================

Release 1.2 is revision 2, a metal-only ECO of release 1.1, with the corrections to release 1.1's
hand-off. R26 ran ``make signoff`` on a fresh clone of the release commit, 301effa, with an empty build
folder: release 1.1's layout from its unchanged scripts, its checksums against its record, revision 2's
ECO and views, the whole sign-off of both configurations, and the project's own checks on both layouts.
R27 ran ``signoff run signoff/dammam_wge_rev2.toml --release`` on R26's build.

Release 1.1 against revision 2
------------------------------

Release 1.1's figures come from its sign-off configuration run on its own layout with release 1.2's
scripts and constraints, and revision 2's from R25. Slack is sign-off's, in ps. R26 gave the same figures
for both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Revision 2
   * - Setup, func SS / FF
     - +50.6 / +339.4
     - +50.6 / +337.8
   * - Hold, func SS / FF
     - +18.9 / +10.1
     - +18.9 / +10.1
   * - Setup, scan SS / FF
     - +2,859.0 / +3,300.8
     - +2,859.0 / +3,299.2
   * - Hold, scan SS / FF
     - +18.9 / +10.1
     - +18.9 / +10.1
   * - New register, worst setup (func SS)
     - none
     - +71.4, from lane 1's ``s6_guard`` through the sum's exponent compare and the repeater
   * - New register, worst hold (func FF / scan FF)
     - none
     - +56.7, its own hold loop through the NOR2 and OA21 / +24.8, from ``request_clear`` with the
       40 ps skew allowance
   * - Scan-mode skew allowed by the crossings, late / early
     - 55.9 / 111.7 ps
     - 53.7 / 111.8 ps (40 / 100 ps constrained)
   * - Power at the workload, typical corner
     - 65.7 mW
     - 63.6 mW, over a workload run 1.8 times longer
   * - Static drop, three points per strap, VDD / VSS
     - 1.20% / 1.22%
     - 1.20% / 1.21%
   * - Static drop, strap ends alone, VDD / VSS
     - 2.05% / 2.05% (R19)
     - 2.02% / 2.02%
   * - ``[frozen]``: ports, pins, pin order, outline, base layers, clock tree, M8, V8, M9
     - not frozen
     - 0 changes each
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted (target at most 50)
     -
     - 41: the plan's 38 and 3 neighbours
   * - Spare cells used / left
     - 0 / 434
     - 12 / 422, with the 31 tie cells
   * - Scan chain lengths, chains 0 to 7
     - 804, 804, 804, 805, 804, 804, 805, 50
     - 804, 804, 805, 805, 804, 804, 805, 50
   * - Wire length
     - 275,159 um
     - 275,641 um

The new register's figures come from timing revision 2's database with sign-off's own extraction
(``build/signoff_rev2/parasitics``), setup at SS and hold at FF.

Sign-off
--------

R26, ``make signoff`` on a fresh clone of 301effa with an empty build folder, took 1 h 36 min on 8 threads. Both configurations gave SIGNOFF PASS, release 1.1's files matched its record, and every own check passed on both layouts: the own checks, the Liberty views in a parent, the pin access test, the scan skew on both layouts and the strap-end analysis of both. Release 1.1's configuration:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  crossings    10 of 10 items passed, 221 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  routing      6 of 6 items passed, 970 s
   PASS  bench        16 of 16 items passed, 1006 s
   PASS  coverage     4 of 4 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1141 s
   PASS  macros       15 of 15 items passed, 1195 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  rtl          7 of 7 items passed, 1349 s
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  power        4 of 4 items passed, 1482 s
   PASS  exceptions   3 of 3 items passed, 1593 s
   PASS  constrained  19 of 19 items passed, 1594 s
   PASS  clocks       16 of 16 items passed, 1594 s
   PASS  sdc          21 of 21 items passed, 1595 s
   PASS  ir           2 of 2 items passed, 1610 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 162 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Revision 2's configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      13 of 13 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  frozen       9 of 9 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 227 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  corners      11 of 11 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  crossings    10 of 10 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  coverage     4 of 4 items passed, 1240 s
   PASS  bench        16 of 16 items passed, 1253 s
   PASS  macros       15 of 15 items passed, 1411 s
   PASS  power        4 of 4 items passed, 1439 s
   PASS  gatesim      24 of 24 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  rtl          7 of 7 items passed, 1576 s
   PASS  constrained  19 of 19 items passed, 1612 s
   PASS  clocks       16 of 16 items passed, 1612 s
   PASS  exceptions   3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  sdc          21 of 21 items passed, 1613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 244 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=63.622 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

The strap-end analysis read 2.05% on both rails for release 1.1 and 2.02% on both for revision 2, 14.4
and 14.2 mV at ``u_quant_rf``. ``make check-release-1.1``:

.. code-block:: text

   eco/dammam_wge.odb: OK
   final/dammam_wge.def: OK
   final/dammam_wge.gds: OK
   final/dammam_wge.v: OK
   final/dammam_wge_ss.spef: OK
   final/dammam_wge_ff.spef: OK
   check-release-1.1: PASS

R27, ``signoff run signoff/dammam_wge_rev2.toml --release`` on R26's build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      13 of 13 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  crossings    10 of 10 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  corners      11 of 11 items passed, 292 s
   PASS  frozen       9 of 9 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 1094 s
   PASS  macros       15 of 15 items passed, 1295 s
   PASS  bench        16 of 16 items passed, 1550 s
   PASS  rtl          7 of 7 items passed, 1576 s
   PASS  routing      6 of 6 items passed, 1683 s
   PASS  power        4 of 4 items passed, 1727 s
   PASS  exceptions   3 of 3 items passed, 1768 s
   PASS  clocks       16 of 16 items passed, 1769 s
   PASS  constrained  19 of 19 items passed, 1769 s
   PASS  sdc          21 of 21 items passed, 1770 s
   PASS  coverage     4 of 4 items passed, 1822 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  ir           2 of 2 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 1969 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 277 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=63.622 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

Parent routing test
-------------------

``make check-pin-access`` places the abstract, fixed, in a parent die 202.068 x 168.48 um with one port
for each of the 500 signal pins, and routes every pin with the router's own pin access and detailed
routing. A copy of the abstract with ``act_tdata[0]`` moved 1 um into the block must fail, and did, with
DRT-0073. Release 1.1's abstract, with every pin under a die-wide obstruction, passed the test: 1,631
access points, no violation, 500 of 500 nets joined. So the fault was not reproduced in this parent with
the project's router, nor with OpenROAD's own router, which was tried once by hand and found 1,714 planar
access points. Revision 2's abstract, with the windows, passed it the same way.

Hand-off files
--------------

``make eco`` builds revision 2's files into ``build/eco/final/``. Release 1.1's database, DEF, GDS,
netlist and SPEFs, rebuilt by R26, matched the checksums of release 1.1's record
(``make check-release-1.1``).

R26 and R25 gave the same bytes for each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``dammam_wge.odb``
     - 99,920,829
     - ``6a45a7a92083434d1335fda799f441d68b1f87e33c9047138c29d57c85e4c5b9``
   * - ``dammam_wge.gds``
     - 66,234,320
     - ``36b751ce432a41b3292e2f2a092d3d7c748c41464b9999bc27797d21791eb138``
   * - ``dammam_wge.def``
     - 58,579,997
     - ``0a89e69479d782b521f37573024843067a810f5145bfc0081eee5b18f195a24c``
   * - ``dammam_wge.v``
     - 13,642,441
     - ``96e8deaf794c01df565d77252a4841de8719a2355a3311efc14c3967169e5afa``
   * - ``dammam_wge_ss.spef``
     - 47,386,497
     - ``5b9e88c19c99ee3698e621c52e38e146e4ef61d43d8dce8c3195b0bbebf43417``
   * - ``dammam_wge_ff.spef``
     - 47,386,490
     - ``cf5852501e45d742a71c983f60632674ab0ab2980c91f852909304b2bf12dfed``
   * - ``dammam_wge.lef``
     - 102,214
     - ``451559606f37a7b47db4f631d777b852fb462d59d51e9c017404bf36c4df1864``
   * - ``dammam_wge_ss.lib``
     - 1,152,128
     - ``88b521a09631114c05944f0e7d58734ba698f74e911df8256e02217f55579171``
   * - ``dammam_wge_ff.lib``
     - 1,174,336
     - ``61538cfa1076f89c116048f9b92461924f2fb4ae1dcccdea600ebf8cf41a061a``
   * - ``dammam_wge_scan_ss.lib``
     - 1,243,157
     - ``c9352b2bae0c64712e6120445475096ee840ed16c89d0f727d3055349007df2c``
   * - ``dammam_wge_scan_ff.lib``
     - 1,269,782
     - ``5e5fa8deba50e90e6e68d5b71bfecdbace20bf6600261f80e1e3676b17f278dc``
   * - ``dammam_wge_func_ss.sdc``
     - 403,053
     - ``13e1de2b1b6f769142d6b5a4112b68547d199970ead46799ab8980952f77f658``
   * - ``dammam_wge_func_ff.sdc``
     - 402,238
     - ``f3b067c523367dcae93b940b940cb06e6737dcd6200fe418ae204fa5325d8b96``
   * - ``dammam_wge_scan_ss.sdc``
     - 406,797
     - ``edae2cb3a8b5312b89217d8b6716adb912cc46ebe796b8c1d126a91dfffc65e8``
   * - ``dammam_wge_scan_ff.sdc``
     - 405,977
     - ``df18d81e0b731bfaa2f46e6a334449b8b55c485699d5f20ed203e6fb3d383692``
   * - ``spares.tsv``
     - 28,432
     - ``ebdb64558b8500d0ca44a4a42bd2fe825235a36f75bfb4780f94ea973ec808f3``

What failed or went unchecked
-----------------------------

Nothing failed in R26 or R27. The strap-end analysis of revision 2 ran on its own layout. The SRAM
figures are estimates. The four mutant survivors of release 1.1 survive unchanged, and none of the drawn
mutants fell in revision 2's new logic, which hand-made mutants in the simulator covered instead (18 of
20 caught; one of the two survivors cannot change an output, and the other is the saturation in a
``CLEAR`` cycle, which the RTL's assertion covers). The pin access test did not reproduce the fault that
the windows correct. The plan's check of revision 2 against its synthesis is on random patterns; the
proofs are sign-off's ``equiv`` and ``rtl``. Weaknesses found and left as they are:

- 30 of the 31 spare flops take a gated clock, and the one ungated spare is now in use, so a later change
  that needs a free-running register must move a spare flop's clock pin in metal.
- The scan-mode skew margins rest on the flow's extraction, which reads hold up to 3.9 ps more
  optimistically than sign-off's at the critical endpoints. The late allowance keeps 13.7 ps of the
  layout's bound and the early one 11.8 ps. (This item read "at least 13 ps" until release 1.2.1, whose
  record gives the bounds on sign-off's extraction.)
- The patched testbench's workload run is longer than release 1.1's, so the two power figures are not
  comparable as they stand.
- The testbench checks that ``STATUS.SATURATED`` is set once ``TILES`` counts the tile only as closely as
  APB reads allow.
