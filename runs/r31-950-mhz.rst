R31 to R37: the 950 MHz part
============================

The 950 MHz part is revision 2's RTL laid out anew from synthesis at a ``core_clk`` period of 1.052 ns,
in release 1.1's outline with its pins, macros, floorplan, power grid and clock tree structure. The
constraints now take the core clock's period from one file per part (``constraints/period_850.sdc`` and
``constraints/period_950.sdc``), which every flow session and sign-off mode reads first, and the flow
settings that differ by part stand in ``flow/part_850.tcl`` and ``flow/part_950.tcl``. ``PART=950``
selects the part in make, and its layout is built in ``build/flow_950``.

The 850 MHz part after the split (R31)
--------------------------------------

The split changed the text of the constraints and of every flow script that reads them, so every stage
of release 1.1's flow and revision 2's ECO ran again. R31 is ``make check-release-1.1 eco-views
eco-timing-reports`` on that tree, run twice: once after the period file and the part settings, and once
after the 950 MHz part's guide and spare settings, which the 850 MHz part leaves off. Both times release
1.1's database, DEF, GDS, netlist and SPEFs matched its record, and revision 2's LEF, four Liberty views,
four mode SDCs and four routed reports were byte-equal to the committed ``views/``.

The numbers that assumed 1.176 ns were looked for in every constraint file, flow script, check and
sign-off setting. The three ``set_max_delay 1176`` lines of the functional and flow constraints (the
core reset port and the two clock-domain crossings, each bounded to one core cycle) and the
Liberty check's clock period were found, and all four now take the part's period. The port
budgets, uncertainties and scan-mode figures are absolute and stay as they were.

The search missed two checks. ``make clear-cover`` took its period from revision 2's design file
(1.176 ns) and ran only on revision 2's sources, and the four-state reset testbench fixed a 1.176 ns
``core_clk``, so the own checks of R35 and R37 simulated the 950 MHz part's netlist at 1.176 ns. Since
commit e20a624 both read the part's design file. In R40 ``make clear-cover`` passed at 1.176 ns,
``make PART=950 clear-cover`` passed at 1.052 ns with two cycles in which a saturation met a ``CLEAR``,
and ``make PART=950 check-xprop`` passed at 1.052 ns on the final netlist with 510 samples, none unknown.

First placement (R32)
---------------------

With the 850 MHz part's settings, the first 950 MHz placement met timing after global placement
(+8.1 ps with ideal clocks) and missed it by 105.3 ps after detailed placement, in group ``multiply``:

.. code-block:: text

   Startpoint: u_feeder.g_row[3].row_err_mantissa[7]
   Endpoint: u_mac_array.g_row[3].g_col[2].u_cell.product[14]
        3   13.4  211.1  167.2  167.2 ^ u_feeder.g_row[3].row_err_mantissa[7]/QN (SDFHx1_ASAP7_75t_R)
        9   24.7  168.0   96.0  263.2 ^ rebuffer282/Y (BUFx2_ASAP7_75t_L)
        4    6.0  107.1  136.5  399.7 v u_mac_array._2195_/Y (INVx1_ASAP7_75t_R)
       44   30.7   78.9   65.8  465.6 v rebuffer285/Y (BUFx4_ASAP7_75t_SL)
                            -105.3   slack (VIOLATED)

The repair after global placement had put its buffers among the array's cells, on the broadcast nets
from the feeder. Those buffers belong to no placement guide's group, and the legalizer keeps every such
cell out of the guides, so it moved them out beyond the guides' edges: ``rebuffer282`` went from
(70.3, 19.6) to (61.1, 46.4), and the largest move was 52.3 um. Release 1.1's placement has the same
moves (48.8 um at most) and read -97.9 ps with ideal clocks at 1.176 ns there, which the repair after the
clock tree recovered.

Buffers kept in their guide (R33)
---------------------------------

Before each legalization, the 950 MHz part's flow now adds every placed cell that belongs to no group,
but stands inside a guide, to that guide's group (``join_guides``, set by ``guide_new_cells``). The first
legalization joined 343 cells, and the largest move fell to 23.8 um. These are not only repair and clock
buffers. In R37's flow, which equals R35's up to the stitching, detailed placement joined 346 cells: 179
repair buffers, 155 synthesized cells of the drain, the error tile wrappers, the control and the top
level, and 12 spare cells. The stitching joined 39 more, most of them port buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Func mode at SS, flow's timer
     - R32
     - R33
     - R35
   * - Detailed placement, ideal clocks
     - -105.3 ps
     - +3.8 ps
     - +3.8 ps
   * - After the clock tree and its repair
     -
     - +38.6 ps
     - +39.8 ps
   * - Routed, flow's extraction
     -
     - +34.3 ps
     - +35.2 ps
   * - Hold at FF, routed, func and scan
     -
     - +10.4, +9.3 ps
     - +7.1, +7.1 ps
   * - Largest legalization move
     - 52.3 um
     - 23.8 um
     - 23.8 um

With the broadcast wires left where the placer put them, the routed layout met 1.052 ns with 34 ps to
spare on the first route, so none of the other levers that the paths suggested was needed: more SLVT in
the loop and multiply cones, cloning the loop's compare net, faster loop flops, useful skew on each cell's
loop leaf, or a moved macro. Synthesis at 1.052 ns already chose more SLVT than at 1.176 ns, under the 25%
cap: 11.42% of the 36,019 cells of R35's and R37's synthesis, against 9.24% of release 1.1's. The 9.96%
that R35's own checks give below is the share of its final layout, not of its synthesis (see SLVT
share by stage).

R34 is the first whole sign-off of R33's layout. It passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the new configuration: setup +44.6 ps, hold +7.4 ps, power 71.05 mW
against 74.2 mW, 36,009 synthesized cells. Its mutant run left one survivor that release 1.1's and
revision 2's runs catch: ``u_feeder.pipeline_busy`` stuck at 0 in ``wge_feeder``, which lets the engine
read as idle while steps are still in the array's pipeline. At 1.176 ns the readout run with seed 1 and
the APB phase of 3.71 ns writes ``READOUT`` in those cycles and reads corrupted gradients. At 1.052 ns the
same APB timing lands the command after them, and no APB phase from 0.25 to 4.75 ns changed that. The
same run with seed 2 catches the mutant at 1.052 ns and passes without it at both periods. The testbench
allows 12 runs, so the 950 MHz part's design file runs the readout test with seed 2 in place of seed 1.
The 850 MHz parts keep seed 1.

Spare cells (R35)
-----------------

Release 1.1 has one spare flop in each of its 31 clusters, on the clock of the nearest register, and 30
of them are behind clock gates. The 950 MHz part adds a second flop to each cluster, on the clock of the
nearest free-running register (``free_flop``), and keeps the array's 15 clusters in the tenth of its
cells along its west and east edges, where the feeder's data enters each row and the results leave
through the drain multiplexers. A change inside a multiply-accumulate cell would repeat in all 32 cells,
more than the array's spares could serve. The part has 496 spare cells in 31 clusters, with 62 flops,
29 gated and 33 free-running:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - Region
     - Clusters
     - Flops
     - Gated
     - Free-running
   * - Feeder
     - 6
     - 12
     - 6
     - 6 (``core_clk``)
   * - Array
     - 15
     - 30
     - 15
     - 15 (``core_clk``)
   * - Drain
     - 6
     - 12
     - 6
     - 6 (``core_clk``)
   * - Control
     - 4
     - 8
     - 2
     - 6 (4 ``apb_clk``, 2 ``core_clk``)

In control clusters 1 and 3 the nearest register is itself free-running, so both flops there are, and the
free-running flops are two more than the 31 cells of kind ``free_flop`` that
``views_950/spare_clusters.tsv`` counts. The spare report traces each flop's clock to a clock gate or a
port (``scripts/spare_report.py``), and on the final DEFs of R35 and R37 it reads 29 and 33. The free
flops widened the tree builder's own skew figure from 47.8 to 70.8 ps. The project's clock check, over all
registers and SRAM clock pins with the late derate, reads 64.7 ps at SS and FF against the 80 ps limit,
and the timing is unchanged within 2 ps. The own checks all passed on R35's layout: insertion 272.2 ps at
SS and 185.0 ps at FF, port registers within 24.5 ps of the mean arrival, loop skew 2.6 ps, SLVT 9.96%,
starting utilization 54.12%, 1,170 hold buffers, eight chains with the spare flops on none.

Sign-off of the final layout (R36)
----------------------------------

R36 is the whole sign-off of R35's layout with ``--record``, which wrote the part's row in
``runs/signoff.csv``. Its first attempt stopped in ``design``, because the readout run with seed 2 had
been added as a thirteenth run, and the testbench allows 12. The second, with seed 2 in place of seed 1,
ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2375 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=36019 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5547.9 wire_length_um=2.8154e+05 power_mw=71.12 period_ns=1.052
     setup_slack_ns=0.047585 hold_slack_ns=0.007749 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.052
   SIGNOFF PASS dammam_wge_950: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path at SS is cell (0,0)'s ``first`` register into its ``accumulator[20]`` (+47.6 ps), and
the worst hold path at FF is ``act_tdata[60]`` into its skid register (+7.7 ps) in both modes. The mutant
run caught the idle-flag mutant and left release 1.1's four survivors (26, 96, 106, 108). The static drop
is 1.30% on VDD and 1.31% on VSS, at the quantizer's register file, as in revision 2.

On R36's SPEFs, ``make PART=950 correlation`` read the flow's setup slack 3.1 to 20.5 ps below sign-off's
at the 1,132 critical endpoints in func mode, and its hold slack at most 3.2 ps above at 5,222 critical
endpoints, so the ECO margins of 0 ps for setup and 4 ps for hold hold for this part too.
``make PART=950 scan-skew`` gives 55.7 ps for a late ``core_clk`` (``request_clear`` into
``act_frame_flag`` at FF) and 119.3 ps for an early one (``refusal`` into its synchronizer at FF), so the
40 and 100 ps in the scan constraints keep 15.7 and 19.3 ps. The Liberty views timed in a parent passed
in both modes at SS and FF at 1,052 ps (``make PART=950 check-liberty``), and the abstract in
``views_950/`` routed to all 500 signal pins in a parent (``make PART=950 check-pin-access``).

Scan pins kept in place (R37)
-----------------------------

A comparison of R36's abstract with revision 2's found 16 pins apart: the stitching places each chain's
``scan_in`` and ``scan_out`` over that chain's strip, and the 950 MHz part's strips differ a little from
release 1.1's, so its chain ends lay up to 2.0 um from release 1.1's (``scan_in[7]`` at 53.772 um
against 55.788 um). A parent built on release 1.1's abstract would have missed them. The 950 MHz part's
stitching now keeps the 16 chain ends at release 1.1's positions (``scan_pin_positions``), and
``make check-pins`` compares every pin of ``views_950/dammam_wge.lef`` with revision 2's, and fails on a
copy with one pin moved by one track, on a copy with one pin dropped and on a missing file.

R37 is the layout that followed, from the stitching onwards, with its own checks and sign-off's
parasitics, slack, electrical, clock, drop and power checks. All 502 pins equal revision 2's. Every check
passed, but three figures came close to their limits, where R35 had room:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R35
     - R37
     - Limit
   * - Clock skew, late, at SS
     - 64.7 ps
     - 77.1 ps
     - 80 ps
   * - Port registers from the mean arrival, SS
     - 24.5 ps
     - 41.7 ps
     - 50 ps
   * - Hold buffers
     - 1,170
     - 1,490
     - 1,500
   * - Setup, func SS, sign-off
     - +47.6 ps (R36)
     - +47.4 ps
     - 0
   * - Hold, FF, sign-off
     - +7.7 ps (R36)
     - +6.9 ps
     - 0
   * - Power
     - 71.12 mW (R36)
     - 71.17 mW
     - 74.2 mW

The two layouts share everything up to the stitching. The clock tree's latest sinks moved from
``u_grad_bank3``'s clock pins at 251.1 ps to ``u_grad_bank1``'s at 263.2 ps, with the earliest
registers, feeder row 1's, at 190 ps in both, and the reset synchronizer's second stage, a port
register, landed 41.7 ps after the mean arrival. The hold repair then padded more SRAM inputs (458
against 374) and stream inputs. The records keep both layouts so that you can see how far these
figures move between layouts that differ only in the stitching. Sign-off's worst setup path is now the
crossing bound from ``request_select[0]`` to ``answer_value[5]`` (+47.4 ps), and its worst hold path the
feeder's ``fetch_act[56]`` into ``fetch_act[59]``'s scan input (+6.9 ps).

On R37's SPEFs, ``make PART=950 correlation`` reads the flow's setup slack 1.7 to 22.3 ps below sign-off's
at the 1,261 critical endpoints in func mode, and its hold slack at most 3.3 ps above at 5,090, so the ECO
margins of 0 and 4 ps hold. The loop's worst cell is (1,2), +44.5 ps on the flow's extraction and +55.4
ps on sign-off's. ``make PART=950 scan-skew`` allows 57.1 ps for a late ``core_clk`` and 118.1 ps for an
early one, which ``views_950/scan_skew.txt`` gives. The strap-end feed drops 2.21% on both rails, against
2.05% for revision 2, and the power of 71.17 mW splits into 8.8 mW in standard cells, 2.8 mW in the clock
tree and 59.6 mW in the macros (``make power-split``). The Liberty views pass in a parent in both modes
at SS and FF, and the abstract routes to all 500 signal pins.

SLVT share by stage
-------------------

The SLVT share of the logic cells was measured at every stage of ``build/flow_950`` (R37) and of R35's
layout, whose final DEF is byte-equal to the one that R36 signed off. It is counted as the SLVT check
counts it, with taps, fill, decap and macros left out, on each stage's DEF and on the synthesized
netlist. Both layouts come from one synthesized netlist and are identical up to the stitching.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R35
     - R37
   * - Synthesis, floorplan
     - 11.42% (4,113 of 36,019)
     - 11.42% (4,113 of 36,019)
   * - Global placement and its repair
     - 13.48% (5,085 of 37,731)
     - 13.48% (5,085 of 37,731)
   * - Spares, detailed placement
     - 13.30% (5,085 of 38,227)
     - 13.30% (5,085 of 38,227)
   * - Scan stitching
     - 13.16% (5,086 of 38,647)
     - 13.16% (5,086 of 38,647)
   * - Clock tree and its repair
     - 9.95% (3,989 of 40,075)
     - 11.50% (4,619 of 40,155)
   * - Global route with hold repair, detailed route, ECO, final
     - 9.96% (4,030 of 40,475)
     - 11.39% (4,643 of 40,775)

The share did not rise from synthesis to the final layout. The repair after global placement swapped
2,118 cells to SLVT, 1,923 of them in the array's cells, swapped 1,269 away from it and added 225 SLVT
buffers, which took the share to 13.48%. The spares, which are all RVT, and the port buffers of the
stitching diluted it to 13.16%. The repair after the clock tree resizes cells for slack and area over the
whole design, and it gave back SLVT in both layouts, but less in R37. The tree that R37's stitching led
to had its latest sink later (284.5 ps against 274.8 ps at the tree builder, with 81.0 ps of skew against
70.8 ps), so R37's setup repair started from -69.5 ps at 125 endpoints, against the margin that it keeps,
where R35's started from -49.2 ps at 66. Over the clock tree stage R37 moved 1,286 of the array's cells
off SLVT and 839 onto it, where R35 moved 1,675 and 585. The final layouts differ by 613 SLVT cells, and
the array's loop and multiply cones account for 621: the loop cone has 2,882 against 2,551 and the
multiply cone 1,206 against 916 (``scripts/vt_by_region.py``). That is the 1.4-point rise from R35 to
R37. R37's 300 more logic cells, mostly hold buffers, lower its share by less than 0.1 point. Release 1.1
at 1.176 ns fell the same way, from 9.24% at synthesis to 5.10% in its final layout.

Cells that drive nothing
------------------------

These items of the final layout (R37) are known and not fixed in release 1.3.

Eleven inverters in the final netlist and DEF drive nothing: the repair inverters ``rebuffer25``,
``rebuffer64``, ``rebuffer184``, ``rebuffer187``, ``rebuffer511``, ``rebuffer612``, ``rebuffer1794``,
``rebuffer1802`` and ``rebuffer1813``, and the synthesized ``_3245_`` and ``_3246_``. The scan flop swap
connects each flop's scan input to the flop's own ``QN`` until the chains are stitched. The repair in
global placement buffered nine of those nets with an INVx1 whose only load was the parked scan input (for
example ``rebuffer25`` on ``u_tile_ctrl.drain_word[0]``, ``rebuffer511`` on cell (1,3)'s
``accumulator[0]`` and five on the feeder's ``row_err_mantissa`` registers), and left ``_3245_`` and
``_3246_`` feeding only the scan inputs of ``u_act_in.main_beat[44]`` and ``[45]``. Each inverter still
had that one load in the netlist of detailed placement and none in that of the stitching, which moved
every scan input to its chain neighbour, and no later stage removes a cell without a load. R35's layout
has the same eleven. They cost area and leakage alone.

The routed timing reports of func mode list 209 unconstrained endpoints (``views_950/timing/``), against
170 for revision 2 (``views/timing/``). Both lists hold the 83 input bits that the block leaves unread
(50 of ``act_tdata``, 30 of ``apb_pwdata`` and 3 of ``apb_pstrb``), 48 unused read outputs of the error
tile macros and 5 macro write clock pins. Revision 2's adds the outputs of its 30 unused spare flops and
of four inverters of release 1.1's layout that drive nothing as well. The 950 MHz part's adds the outputs
of all 62 spare flops and of the eleven inverters above. The rise of 39 is therefore the 31 ``free_flop``
cells, control cluster 1's flop, which revision 2 uses for its sticky bit, and the eleven inverters, less
those four. Sign-off's ``constrained`` check found no unconstrained endpoint on R36's layout, whose
timing reports list the same 209, and R37's sign-off run did not include that check.
