R11: closure at the frozen outline
==================================

A layout review of commit 29d1974 found margin that rested on constraints kinder than the corner, a scan
control that was never timed, a flow step that named the synthesis tool's own register names, and risks
that the records did not track. R11 is the layout rebuilt from the committed scripts after these changes,
with the RTL unchanged since 6741bfb:

- The SRAM macros' typical view is scaled by the kit's own cells (``scripts/macro_derate.py``). The
  slowest SS to TT ratio of a register's clock-to-output and three buffers at mid-table, over the four
  threshold flavours, is 1.56 and the fastest FF to TT ratio 0.69. With the 5% variation on top, the
  macros' delays get 1.64 late and 0.65 early, and their setup and hold times 1.64, in the func, scan and
  flow constraints. They had 1.10 and 0.90 on delays alone.
- The scan mode gives ``scan_en`` the tester's 4 ns against each clock instead of holding it at 1, and
  holds ``test_mode`` at 1.
- The stitching stage ends each chain on a register on an ungated clock whose data input lies in the
  cone of its domain's synchronized reset, found from the netlist, and stops with ``FAIL chain_end``
  when a chain has none.
- The accumulate loop is a path group of its own, and ``flow/report_paths.tcl`` reports each group at
  placement and on the routed layout.
- The clock check gives insertion and skew nominal, late and early.
- Pins stand in bit order along their edges.

Placement
---------

The detailed placement of R11, at SS with ideal clocks and before the tree's repair, from
``build/flow/detail_place/paths_func_ss.rpt``:

.. code-block:: text

   setup_ps -97.9     u_mac_array.g_row[3].g_col[3].u_cell.product[14]  (multiply)
   accumulate_loop_setup_ps 75.7
   hold_ps -5.3       before hold repair

The multiply's miss comes from a broadcast net that repair had not yet sized at this stage (an INVx1
driving six loads with a 296 ps edge). The clock tree stage's repair closes it, and routed it reads +34.9
ps in the flow's own extraction.

Worst accumulate-loop setup slack of each cell at placement, SS (ps):

.. code-block:: text

   r\c     0      1      2      3      4      5      6      7
   0   171.8  178.1  164.2  153.2  167.6  131.5  146.3  140.9
   1    75.7  174.1  159.7  132.7  170.9  133.6  171.9  177.8
   2   169.6  140.2  180.6  118.0  128.0  109.3  130.0  148.3
   3   133.7  115.3  116.4  170.4  137.8  178.4  163.4  142.1

The far cells, the quarter farthest from their row's feeder copy, are (0,1), (0,2), (1,2), (1,5), (2,6),
(2,7), (3,4) and (3,6), 43 to 53 um away, with broadcast wire delays of 29 to 46 ps. The clocks are ideal
at this stage. SLVT cells are 10.7% of the instances under ``u_mac_array`` and 11.5% of those inside the
array's bounding box.

Worst port-path slack at placement (ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - In, setup SS
     - In, hold SS
     - Out, setup SS
     - Out, hold SS
     - In, setup FF
     - In, hold FF
     - Out, setup FF
     - Out, hold FF
   * - act
     - 193.6
     - -4.7
     - 283.8
     - 147.2
     - 366.7
     - -4.8
     - 410.6
     - 68.8
   * - err
     - 194.6
     - -5.3
     - 284.4
     - 143.5
     - 363.2
     - -5.6
     - 410.8
     - 67.0
   * - grad
     - 252.8
     - 53.8
     - 324.9
     - 102.8
     - 455.0
     - 27.9
     - 510.5
     - 45.1
   * - apb
     - 1782.9
     - 39.6
     - 2213.5
     - 121.5
     - 2268.2
     - 18.5
     - 2455.0
     - 54.4

Sign-off
--------

The whole sign-off ran with ``--record`` on that layout at commit 9a4becd and ended:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 527 s
           fail unlisted/scan: 43 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to
           u_apb_rst.first_stage (apb_clk).
   FAIL  constrained  18 of 19 items passed, 1625 s
           fail crossings/scan: core_clk to apb_clk: no bound on the paths to
           u_apb_regs.access_data[0]$_DFFE_PP_/SE, ... and 48 more; apb_clk to core_clk: no bound on the
           paths to u_act_in.accept_set$_SDFFE_PP0P_/SE, ... and 5668 more
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35736 die_area_um2=17523
   core_area_um2=16388 cell_area_um2=5768.6 wire_length_um=2.7921e+05 power_mw=67.436 period_ns=1.176
   setup_slack_ns=0.04373 hold_slack_ns=0.009692 timed_endpoints=30162 exceptions=21
   excepted_endpoints=18114 max_delays_ns=6.176
   SIGNOFF FAIL dammam_wge (not signed off): 28 passed; failed: crossings, constrained; not applicable:
   frozen, antenna, levels, record

Both failures came from timing ``scan_en``. With ``scan_en`` no longer held at 1 in the scan mode, the
scan multiplexers pass the data inputs, so the test bypass opens 43 paths from ``apb_rst_n`` to the
``apb_clk`` registers, as it already did from ``core_rst_n``: ``apb_rst_n`` now joins ``core_rst_n`` in the
scan mode's crossing entry. The ``scan_en`` pairs across the clocks had been left out with false paths,
which remove a crossing's bound: they now get the 10 ns shift cycle as a maximum delay with hold dropped
(commit cb2bb4e). ``--only constrained,crossings,exceptions,sdc,slack,rebuilt`` then passed on the same
layout, and ``--only exceptions,constrained,sdc --record`` renewed the exception figures in
``runs/signoff.csv`` (exceptions 23, excepted endpoints 23,834).

Every other check passed. The sign-off's own extraction gives:

.. code-block:: text

   setup/func/SS         0.04373 ns  u_mac_array.g_row[2].g_col[3].u_cell.product_exp[0] to
                                     u_mac_array.g_row[2].g_col[3].u_cell.accumulator[21]
   output_setup/scan/SS  0.094999 ns core_rst_n to grad_tvalid
   hold/func/FF          0.009692 ns u_feeder.f1_set to u_act_in.skid_valid
   port_skew/func/SS/core_clk  0.02379 ns (at most 0.0588)
   drop/VDD              2.3359 % (at most 3), 16.4 mV at u_grad_bank0.u_macro
   drop/VSS              1.943 % (at most 3), 13.6 mV at u_grad_bank1.u_macro
   total                 67.44 mW on the run test=workload, mode func, corner TT

Routed timing by group
----------------------

``make timing-reports`` times the routed layout with the flow's extraction, one session per mode and
corner (``views/timing/``). Its worst setup at func SS is +34.9 ps on the multiply, 8.8 ps below the
sign-off's own extraction, which finds the loop worst at +43.7 ps.

Worst accumulate-loop setup slack of each cell, func SS (ps):

.. code-block:: text

   r\c     0      1      2      3      4      5      6      7
   0    73.5   73.6   72.8   73.8   80.5   71.5   66.7   74.8
   1    79.6   74.8   67.0   65.4   85.8   74.8   79.8   47.5
   2    68.2   95.3   77.0   58.5   68.7   74.7   69.8   67.4
   3    67.0   71.2   51.8   44.9   78.2   67.2   55.9   53.2

At FF every cell's loop has 534 to 565 ps. The far cells at SS:

.. list-table::
   :header-rows: 1

   * - Cell
     - Distance from copy (um)
     - Clock, mean (ps)
     - Clock, latest late (ps)
     - Broadcast wire, worst (ps)
   * - (0,1)
     - 47.9
     - 223.6
     - 243.9
     - 28.6
   * - (0,2)
     - 52.0
     - 224.6
     - 243.9
     - 28.2
   * - (0,6)
     - 43.1
     - 227.6
     - 254.0
     - 27.5
   * - (1,2)
     - 47.6
     - 231.8
     - 251.2
     - 14.7
   * - (1,5)
     - 46.6
     - 222.5
     - 241.1
     - 21.3
   * - (2,6)
     - 43.9
     - 220.0
     - 236.8
     - 10.0
   * - (2,7)
     - 43.3
     - 221.0
     - 238.3
     - 15.5
   * - (3,4)
     - 44.8
     - 221.3
     - 237.7
     - 22.2

The far cells are not the late ones: the latest accumulator clocks (up to 289.8 ps late) are in cells
(3,2) and (3,3), 20 to 24 um from their copy, and the worst loop is in (3,3). SLVT cells are 5.8% of the
instances under ``u_mac_array`` and 6.1% of those inside the array's bounding box.

Worst slack into and out of each macro group (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - scan SS setup
     - scan SS hold
     - scan FF setup
     - scan FF hold
   * - Into activation tiles
     - 280.9
     - 168.1
     - 693.8
     - 31.4
     - 9104.9
     - 168.1
     - 9517.8
     - 31.4
   * - Out of activation tiles
     - 629.2
     - 156.0
     - 694.3
     - 151.1
     - 9453.2
     - 156.0
     - 9518.3
     - 151.1
   * - Into error tiles
     - 269.1
     - 183.7
     - 683.6
     - 37.0
     - 9093.1
     - 183.7
     - 9507.6
     - 37.0
   * - Out of error tiles
     - 643.7
     - 143.7
     - 696.9
     - 145.7
     - 9467.7
     - 143.7
     - 9520.9
     - 145.7
   * - Into quantizer register file
     - 304.1
     - 181.8
     - 697.5
     - 37.2
     - 9128.1
     - 181.8
     - 9521.5
     - 37.2
   * - Out of quantizer register file
     - 695.7
     - 136.7
     - 731.7
     - 140.1
     - 9519.7
     - 136.7
     - 9555.7
     - 140.1
   * - Into gradient banks
     - 144.1
     - 166.0
     - 632.1
     - 25.4
     - 8968.1
     - 166.0
     - 9456.1
     - 25.4
   * - Out of gradient banks
     - 516.1
     - 157.1
     - 635.6
     - 146.5
     - 9340.1
     - 157.1
     - 9459.6
     - 146.5

Worst port-path slack (ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - scan SS setup
     - scan FF hold
   * - act in
     - 152.8
     - 44.4
     - 339.2
     - 18.3
     - 8976.8
     - 18.3
   * - act out
     - 276.9
     - 127.0
     - 402.2
     - 54.1
     - 127.0
     - 54.1
   * - err in
     - 132.3
     - 39.7
     - 326.4
     - 19.3
     - 8956.3
     - 19.3
   * - err out
     - 275.2
     - 127.9
     - 401.3
     - 54.2
     - 125.3
     - 54.2
   * - grad in
     - 168.3
     - 99.8
     - 404.2
     - 46.5
     - 8992.3
     - 46.5
   * - grad out
     - 245.6
     - 98.5
     - 442.9
     - 40.9
     - 95.7
     - 40.9
   * - apb in
     - 1741.6
     - 52.5
     - 2260.3
     - 21.0
     - 6741.6
     - 21.0
   * - apb out
     - 2165.9
     - 154.7
     - 2459.0
     - 72.6
     - 2201.7
     - 72.6
   * - scan in
     -
     -
     -
     -
     - 5653.1
     - 21.1
   * - scan out
     -
     -
     -
     -
     - 5636.9
     - 49.3

The scan mode's stream outputs carry the test bypass's path from ``core_rst_n`` within their functional
budgets, which is why they read lower there than in the functional mode.

Own checks
----------

``make own-checks`` passed on the same layout:

.. code-block:: text

   clock_tree ss: core_clk insertion 270.4 ps nominal, 289.8 ps late, 251.1 ps early
   clock_tree ss: core_clk skew 65.0 ps nominal, 66.6 ps late, 63.4 ps early, 102.0 ps from earliest early to latest late
   clock_tree ss: PASS port_register_offset: ... worst -12.6 ps at u_grad_out.entry_valid[1]$_SDFF_PP0_/CLK, limit 50
   clock_tree ff: core_clk insertion 170.1 ps nominal, 182.2 ps late, 158.0 ps early
   clock_tree ff: core_clk skew 52.3 ps nominal, 54.3 ps late, 50.4 ps early, 74.6 ps from earliest early to latest late
   clock_tree ff: PASS port_register_offset: ... worst -12.0 ps at u_err_quant.main_beat[57]$_DFF_P_/CLK, limit 50
   check_vt_share: PASS, SLVT 4.05% of 42649 logic cells, limit 25%
   check_utilization: PASS starting_utilization: 53.86% of a 145.91 x 112.32 um core
   check_scan_chains: PASS balance: core chains of 804 to 805 flops, bound 8 (1% of the mean 804.3)
   scan_shift: PASS, every chain shifted the pattern twice through
   xprop rtl: PASS, 517 samples of 14 control outputs, none unknown
   xprop netlist: PASS, 517 samples of 14 control outputs, none unknown
   own-checks: PASS

The insertion limit of 350 ps binds the late figure and the skew limit of 80 ps the late skew. The spread
from the earliest early arrival to the latest late one, 102.0 ps at SS, mixes the two derates, which the
timing checks already count as variation, and is not held to the skew limit.

``make check-liberty`` passed at both corners on the views of this layout, and fails on its three broken
inputs.

Supplies and power
------------------

The strap-end analysis (``signoff/dammam_wge_edge_feed.toml``, ``--only ir``, its own output folder) feeds
each M9 strap at its north and south ends only:

.. code-block:: text

   fail drop/VDD: 3.2056 % (at most 3), 22.4 mV at u_quant_rf.u_macro (30.856, 57.12)
   pass drop/VSS: 2.8553 % (at most 3), 20 mV at u_quant_rf.u_macro (30.856, 57.12)

That feed is not the one the block is signed off with, and the 3% limit is the block's whole share only
with the three-point feed. ``make power-split`` divides the workload's 67.4 mW into 8.0 mW of standard
cells, 3.7 mW of clock tree (749 buffers and clock gates), 33.3 mW of the macros' Liberty power and 22.5 mW
assumed for the nine macros.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R11
   * - Setup slack, func SS (sign-off)
     - +84.6 ps, multiply
     - +43.7 ps, loop
   * - Setup slack, scan SS (sign-off)
     - +154 ps
     - +95.0 ps
   * - Hold slack, FF (sign-off)
     - +7.4 ps
     - +9.7 ps
   * - Macro derates
     - 1.10 / 0.90 on delays
     - 1.64 / 0.65 on delays, 1.64 on setup and hold
   * - Synthesized cells
     - 35,719
     - 35,736
   * - Placed cells (logic)
     - 41,433
     - 42,649
   * - Final utilization
     - 60.3%
     - 61.0%
   * - Global-route overflow over derated capacity
     - 0
     - 1 track on 1 gcell edge
   * - Insertion, SS, nominal / late
     - 260.9 / about 274 ps
     - 270.4 / 289.8 ps
   * - Skew, SS, nominal / late
     - 56.1 ps / not reported
     - 65.0 / 66.6 ps
   * - SLVT share
     - 7.1%
     - 4.05%

Not done or open: the end-register rule accepts 16 ``u_apb_regs.access_*`` registers whose value in reset
follows ``apb_psel`` rather than a constant. None of them ends a chain in R11, but the rule alone would
allow it. The flow's own extraction and the sign-off's differ by up to 9 ps on the worst setup path, so
the group reports are read for their shape and the sign-off for the limit.
