Dammam-WGE integration notes
============================

Dammam-WGE is the weight-gradient engine of the on-device training NPU, and the NPU holds four copies of
it. Each copy is a hard block, laid out flat on ASAP7 and signed off at 850 MHz at the SS corner, with
nine SRAM macros inside. You place the copies, feed their supplies, clocks and resets, and route the NPU
around them. What the block does at its ports and registers is specified in *Dammam-WGE interface*, and
these notes refer to its sections rather than repeat them.

Every measured figure below is given with the run that produced it. The run records describe each run.
Revision 2 keeps release 1.1's cells, clock tree and supply grid, so a figure of those that comes from
release 1.1's run R19 holds for revision 2 too, where revision 2's runs measured the same value.

Stream progress
---------------

.. warning::

   Offer both input streams independently, or alternate between them in blocks of at most 32 steps
   that keep either stream at most 32 steps ahead of the other (for example 32 activation beats, then
   16 error beats). A source that sends a whole tile on one stream before it
   starts the other stalls both streams for good.

The engine pairs the tiles of the two streams in order and accepts neither stream more than 64 steps
ahead of the other (*Dammam-WGE interface*, section Error stream). The activation and error sources in
the NPU must therefore never wait for one stream to finish a tile before they serve the other. Two
independent channels meet the rule, and so does one channel that sends the same number of steps, at most
32, on each stream in turn.

You read the gradients by writing ``COMMAND.READOUT``. The engine accepts the command only while it is
idle, and refuses it otherwise with ``apb_pslverr``, in which case nothing else happens. Your driver must
check ``apb_pslverr`` on that write and repeat the command until it is accepted. While a readout runs, the
input streams keep filling, but no tile is computed until the beat with ``grad_tlast`` has been taken, so
a gradient sink that holds ``grad_tready`` low also holds up the array. The exact rules, including when a
tile counts as waiting, are in *Dammam-WGE interface*, sections Readout and Registers.

Outline and pins
----------------

The outline was fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 150.228 x 116.64 um
   * - Core
     - 145.908 x 112.32 um
   * - Margin from core to die
     - 2.16 um on every side

The signal pins are placed by edge, in the following order.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Edge
     - Layer
     - Pins
   * - West, upper half
     - M4
     - From the middle of the edge northwards: ``act_tvalid``, ``act_tready``, ``act_tlast``, then
       ``act_tdata[0]`` to ``act_tdata[127]``
   * - West, lower half
     - M4
     - From the middle of the edge southwards: ``err_tvalid``, ``err_tready``, ``err_tlast``, then
       ``err_tdata[0]`` to ``err_tdata[127]``
   * - East
     - M4
     - From south to north, spread over the edge: ``grad_tvalid``, ``grad_tready``, ``grad_tlast``, then
       ``grad_tdata[0]`` to ``grad_tdata[127]``
   * - South, west corner
     - M5
     - ``core_clk`` and ``core_rst_n``, below the activation tile column
   * - South, between the error tile column and the west column of gradient banks
     - M5
     - From west to east, spread over that span: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pstrb[0]`` to ``[3]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata[0]`` to ``[31]``
   * - North
     - M5
     - ``test_mode`` and ``scan_en`` in the middle of the edge, and ``scan_in[n]`` and ``scan_out[n]``
       above the strip of chain ``n`` (see Test)

The block ignores ``act_tdata[127:78]``, which therefore lie at the north end of the west edge, and
``apb_pwdata[31:2]`` and ``apb_pstrb[3:1]``. These pins are not connected inside, so you can leave them
open.

The LEF abstract obstructs the whole outline on every layer from M1 to M8. Signals inside use M1 to M7,
and M8 carries the lower supply mesh. M9 holds only the supply straps, which are the block's supply pins,
so M9 is left out of the obstructions and the pins describe it exactly. Round each signal pin the
obstruction of the pin's layer is opened by one track pitch and the minimum spacing (72 nm on M4 and M5),
wherever the block has no metal there but the pin and the pin's own wire along its track, so that no
obstruction covers a pin. Each window opens only on the pin's own layer, so a parent reaches the pin on
that layer from the die edge. Release 1.1's abstract, which had no windows, also passed the parent pin
access test (``make check-pin-access``), so the windows are a precaution and not the fix of a failure
seen here. Route the NPU's nets in channels that you leave between the copies, or across a copy on Pad,
and reach each pin at its edge on its own layer.

Supplies
--------

The supply pins are the M9 straps of the block's grid, which run north and south over the whole height
of the die, from edge to edge. Positions are given from the southwest corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 44 20

   * - Net
     - Layer
     - Straps
     - Centres
     - Width
   * - ``VDD``
     - M9
     - 24
     - x = 7.61 um to 145.61 um, every 6.0 um
     - 2.0 um
   * - ``VSS``
     - M9
     - 24
     - x = 4.61 um to 142.61 um, every 6.0 um
     - 2.0 um

Above M9 the kit has a V9 cut layer and a horizontal Pad layer, with a via from Pad to M9. Your grid can
reach the straps in two ways:

- on M9, at the strap ends on the north and south die edges;
- on Pad, with straps that cross the block and V9 cuts dropped onto the M9 straps anywhere along them.

Sign-off feeds every strap at three points, at y = 8.4, 58.2 and 108.0 um, about 50 um apart, which
stand for Pad straps of your grid at those heights. A separate analysis feeds the straps at their ends
alone, and both are run for every release. Note that the platform's layer map for KLayout has no entry
for Pad, and the platform's routing stops at M7, so a parent that uses Pad must add both itself.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Net
     - Feed
     - Static drop (limit 3%)
     - Run
   * - ``VDD``
     - Three points along each strap
     - 1.20% (8.43 mV, at ``u_quant_rf``)
     - R19
   * - ``VSS``
     - Three points along each strap
     - 1.22% (8.51 mV, at ``u_quant_rf``)
     - R19
   * - ``VDD``
     - North and south ends of each strap
     - 2.05% (14.4 mV, at ``u_quant_rf``)
     - R19, strap-end analysis
   * - ``VSS``
     - North and south ends of each strap
     - 2.05% (14.4 mV, at ``u_quant_rf``)
     - R19, strap-end analysis

Decap cells fill free row space in the array, the feeder and the bands beside the macros. Their count and
capacitance are in the table below, from an AC run of the kit's cell netlists at TT and 0.7 V, since the
kit's Liberty gives none.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Where
     - Cells
     - Area
     - Capacitance
     - Run
   * - Array, rows 0 to 3
     - 8,868
     - 1,684 um2
     - 26.5 pF
     - R19
   * - Drain, east of the array
     - 1,735
     - 452 um2
     - 7.4 pF
     - R19
   * - Feeder, rows 1 and 2 (rows 0 and 3 had no free space)
     - 218
     - 58 um2
     - 1.0 pF
     - R19
   * - Beside the activation and error tiles
     - 3,273
     - 716 um2
     - 11.4 pF
     - R19
   * - Beside the gradient banks and the quantizer register file
     - 1,327
     - 253 um2
     - 3.9 pF
     - R19
   * - Total
     - 15,421
     - 3,164 um2
     - 50.2 pF
     - R19

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Capacitance
     - Count
   * - ``DECAPx10_ASAP7_75t_R``
     - 5.357 fF
     - 6,602
   * - ``DECAPx6_ASAP7_75t_R``
     - 3.246 fF
     - 2,107
   * - ``DECAPx4_ASAP7_75t_R``
     - 2.190 fF
     - 1,600
   * - ``DECAPx2_ASAP7_75t_R``
     - 1.133 fF
     - 2,901
   * - ``DECAPx1_ASAP7_75t_R``
     - 0.560 fF
     - 2,211

The power below is that of the testbench's sustained workload at the typical corner and the signed-off
period. The share of the SRAM macros is assumed, not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power
     - Run
   * - Standard cells, with fill, taps and spares
     - 7.7 mW
     - R19
   * - Clock tree, 596 buffers and clock gates
     - 2.2 mW
     - R19
   * - SRAM macros, their Liberty power
     - 33.3 mW
     - R19
   * - SRAM macros, 2.5 mW assumed for each of nine
     - 22.5 mW
     - assumed
   * - Total (limit 66.4 mW)
     - 65.7 mW
     - R19

Revision 2 draws the same 65.7 mW, split the same way, over the same workload run of 4,190.7 ns (R28).

The decap cells have no Liberty view, so their leakage is left out. The transistor models give it as
about 0.15 uW in all.

Clocks
------

``core_clk`` enters each copy at the southwest corner, from a clock feed that the copy shares with the
neighbouring engine. The block's tree is built from that pin over all core registers and SRAM clock pins.
Give the NPU registers that talk to the streams the same insertion delay as the block's registers, which
the table gives nominal and with the late derate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion delay to the latest sink, nominal
     - 254.3 ps
     - 160.5 ps
     - R19
   * - Insertion delay to the latest sink, with the late derate
     - 274.1 ps
     - 174.0 ps
     - R19
   * - Mean arrival at the stream port registers
     - 212.8 ps
     - 129.4 ps
     - R19
   * - Skew over registers and SRAM clock pins, nominal
     - 63.5 ps
     - 46.9 ps
     - R19
   * - Skew among the late arrivals
     - 67.5 ps
     - 51.2 ps
     - R19
   * - Offset of the stream port registers from the mean arrival
     - 14.8 ps
     - 14.8 ps
     - R19
   * - Skew among each array cell's loop registers, worst cell
     - 2.7 ps
     - 2.7 ps
     - R19
   * - Worst setup slack, functional mode
     - +50.6 ps
     -
     - R19
   * - Worst hold slack, both modes
     -
     - +10.1 ps
     - R19

``apb_clk`` enters on the south edge with the APB pins and is asynchronous to ``core_clk``. Its limits, and
the rule that the crossings work at any ratio of the two clocks, are in *Dammam-WGE interface*, section
Ports. The crossings between the two clocks lie inside the block and are bounded by its own
constraints.

Each budget below is the part of the cycle that your side of the port may use, counted from the mean
clock arrival at the block's registers. For an input it runs from your launching edge to the pin, and for
an output from the pin to your capturing register, setup included. Every port has a minimum delay of 0,
so an input may change at the clock edge and an output may change right after it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 30 14

   * - Interface
     - Clock
     - Inputs
     - Outputs
     - Budget
   * - Activation
     - ``core_clk``
     - ``act_tvalid``, ``act_tdata``, ``act_tlast``
     - ``act_tready``
     - 590 ps
   * - Error
     - ``core_clk``
     - ``err_tvalid``, ``err_tdata``, ``err_tlast``
     - ``err_tready``
     - 590 ps
   * - Gradient
     - ``core_clk``
     - ``grad_tready``
     - ``grad_tvalid``, ``grad_tdata``, ``grad_tlast``
     - 470 ps
   * - APB
     - ``apb_clk``
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 2,250 ps

The constraints drive every input with a BUFx4 and load every output with 5 fF. Keep your drivers and
loads near these, or time the ports with the Liberty views, which leave the drivers to you.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are independent and asynchronous, and each is synchronized inside the
block in both directions. Hold each low for at least two cycles of its own clock, with that clock running.
A shorter pulse may be missed.

The handshakes change only after a rising edge of their clock. The table gives the edges, counted from
the change of the port reset. Where that change comes too close to an edge to be resampled there, the
handshakes follow one edge later. *Dammam-WGE interface*, section Clocks and resets, gives the rest,
including how APB accesses end across a core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port reset
     - Handshakes
   * - ``core_rst_n`` falls
     - ``act_tready``, ``err_tready`` and ``grad_tvalid`` fall after the second ``core_clk`` edge, and the
       engine resets at the next edge
   * - ``core_rst_n`` rises
     - The three stay low until the third ``core_clk`` edge. With ``CONTROL.ENABLE`` at 1 the two
       ``tready`` rise after it, so the first beat can be transferred at the fourth
   * - ``apb_rst_n`` falls
     - ``apb_pready`` is low from the second ``apb_clk`` edge
   * - ``apb_rst_n`` rises
     - ``apb_pready`` stays low until the second ``apb_clk`` edge

Test
----

The block has full scan in eight chains. No chain crosses between the clocks, so no lockup latch is
needed. Chains 0 to 6 each take one strip of the core registers, from west to east, and chain 7 holds the
``apb_clk`` registers. Within its strip, each chain runs through its flops leaf by leaf of the clock tree,
so that neighbours in a chain share a clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - Chain
     - Clock
     - Length
     - Run
   * - 0 to 6
     - ``core_clk``
     - 804 or 805 flops each: 804 in chains 0, 1, 4 and 5, 805 in chains 2, 3 and 6. Revision 2's
       register lengthens chain 2 from 804 to 805
     - R25, own scan checks on revision 2
   * - 7
     - ``apb_clk``
     - 50 flops
     - R25

Hold ``test_mode`` at 1 for the whole scan test. It bypasses both reset synchronizers, so that the reset
ports act on the registers directly. Raise ``scan_en`` to shift. The flops then take their scan inputs
and every clock gate opens. During the test, drive both clocks from one tester clock with a 10 ns cycle
and the same edges, since the block times the paths between the two domains as paths of one clock, with
setup and hold. Sign-off times two modes: functional use with both controls at 0, and test with
``test_mode`` at 1 and ``scan_en`` and both resets free within their budgets, which times shift, capture,
the switch between them and the resets at the 10 ns cycle. No register has an asynchronous reset, so the
resets are timed with setup and hold at the data inputs, clock gate enables and outputs that they reach,
and there are no recovery or removal checks.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Port
     - Mode
     - Budget
   * - ``scan_in``, ``scan_out``
     - Functional
     - 590 ps on the chain's clock
   * - ``scan_in``, ``scan_out``
     - Shift
     - 4 ns of the 10 ns cycle, on the chain's clock
   * - ``scan_en``
     - Shift
     - 4 ns of the 10 ns cycle, on both clocks
   * - ``core_rst_n``, ``apb_rst_n``
     - Shift
     - 4 ns of the 10 ns cycle, on both clocks
   * - ``test_mode``
     - Both
     - Held constant, so not timed

During the test the block times the paths between ``core_clk`` and ``apb_clk`` as paths of one tester
clock, so the skew between the two clock pins matters. The scan constraints allow ``core_clk`` to reach
its pin up to 40 ps after ``apb_clk`` reaches its own, or up to 100 ps before it, and the chip must keep
the skew within that window at every corner during shift and capture. Both figures are round values
under what revision 2's layout allows on sign-off's extraction (``make scan-skew``, R28), which leaves
10.8 ps late and 12.2 ps early. Setup on the crossings leaves more than 9 ns either way.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 46

   * - Direction
     - Allowed
     - Layout bound
     - Limiting path
   * - ``core_clk`` late
     - 40 ps
     - 50.8 ps, hold at FF
     - ``u_apb_regs.request_select[0]`` to ``u_apb_regs.answer_value[5]``
   * - ``core_clk`` early
     - 100 ps
     - 112.2 ps, hold at FF
     - ``u_apb_regs.acknowledge`` to ``u_apb_regs.u_acknowledge_sync.first_stage``

Release 1.1's layout allows 55.5 ps late, set by ``u_apb_regs.request_clear`` into
``u_apb_regs.act_frame_flag``, and 112.1 ps early, on the same extraction.

In functional use, tie ``test_mode``, ``scan_en`` and ``scan_in[7:0]`` to 0. You can leave
``scan_out[7:0]`` open. Each chain ends on a register that the synchronized reset clears, so the scan
outputs are known once a reset has been applied.

SRAM macros
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x64``
     - 4
     - Activation and error tiles, two sets each
   * - ``fakeregfile_64x64``
     - 1
     - Quantizer double buffer
   * - ``fakeregfile_128x64``
     - 4
     - Gradient banks

The kit ships no layout for these macros. The block's GDS therefore holds each of them as an empty cell
under its own name, which you must replace with the memory views at chip level.

The kit also ships only a typical timing view of them. The constraints scale it to each corner by
derates taken from the kit's own cells, which ``scripts/macro_derate.py`` derives, with the 5% on-chip
variation on top: the delays from the corner ratios of the kit's buffers and flop clock-to-output, and the
setup and hold times from those of the kit's flops' own setup and hold constraints. Sign-off allows no
derate that makes a macro faster than its view, and asks for 10% either way on its delays. Each sign-off
session applies its own corner's row. The mode constraints in ``views/`` are written once for each corner,
in a session with that corner alone loaded, so that each file carries its own corner's row. Use each
file at its own corner only. At FF the SS file would time the macros' clock-to-output as slow as at SS and
their hold 1.6 times longer than their view.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Delay, late
     - Delay, early
     - Setup time
     - Hold time
   * - SS
     - 1.64
     - 0.90
     - 1.85
     - 1.60
   * - TT
     - 1.10
     - 0.90
     - 1.05
     - 1.05
   * - FF
     - 1.10
     - 0.65
     - 1.01
     - 1.00

Every figure that rests on the macros is an estimate: the timing of paths to and from them, the port
timing in the Liberty views, and the macros' share of power and drop. Once real memory views are
available, the block must be timed again with them and its views written anew.

Spare cells
-----------

The block holds 31 clusters of spare cells, so that a change after tape-out can be made in metal alone.
Each cluster holds the cells below, with every input tied to the cluster's own tie-low cell and every
output open. The block has 434 spare cells and 31 tie cells, 465 cells in all (R19).

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - Kind
     - Cell
     - Count
     - Note
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     -
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     -
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 3
     -
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - 1
     -
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_R``
     - 1
     -
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - With an ``inv`` on the select, a 2:1 multiplexer, which the kit lacks
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 each
     -
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - On the clock net of the nearest register, on no scan chain
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - Drives the cluster's net ``spare_<region>_<n>_low``

A spare is named ``spare_<region>_<n>_<kind>_<i>``, so that a script finds it by pattern, and the tie
cell ``spare_<region>_<n>_tie``. ``make views`` writes every spare with its master and place to
``build/flow/final/spares.tsv`` and the clusters to ``spare_clusters.tsv``. The logic spares, their tie
cells and tie nets carry ``dont_touch``, which you must clear before you connect one. The spare flops
carry none, because the tree builder stops at a flop that does. Of the 31 spare flops, 30 sit behind a
clock gate with their neighbours, so they are clocked only while that gate is open, by a trace of each
clock pin to its source in the netlist. Release 1.1's notes gave 29. The one on an ungated ``core_clk``
leaf, in control cluster 1, is revision 2's sticky bit.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Region
     - Clusters
     - Centres, x and y in um from the die's southwest corner
   * - Feeder
     - 6
     - (26, 15), (26, 27), (23, 48), (39, 17), (39, 33), (58, 68)
   * - Array
     - 15
     - (77, 15), (77, 36), (77, 59), (77, 79), (76, 100), (93, 14), (93, 37), (93, 59), (93, 81), (92,
       103), (107, 14), (107, 37), (108, 59), (107, 80), (107, 103)
   * - Drain
     - 6
     - (124, 39), (128, 48), (126, 56), (126, 66), (126, 74), (121, 96)
   * - Control
     - 4
     - (37, 6), (41, 56), (120, 10), (96, 22)

Revision 2
----------

Revision 2 adds ``STATUS.SATURATED`` and reads version 2 in ``ID`` (*Dammam-WGE interface*, section
Revisions). It was made in metal alone on release 1.1's spare cells, so its base layers are those of
release 1.1. ``make eco`` builds it from release 1.1's routed database. The script ``eco/plan.py`` finds
the nets that carry the signals it needs by their function on random patterns, takes the nearest free
spares, and checks every register's next state against the synthesis of revision 2's RTL before anything
is routed. ``eco/eco.tcl`` then connects the spares and routes the nets that changed. The sticky bit is
the free-running spare flop of control cluster 1, on the same ungated ``core_clk`` leaf as the other
sticky bits, and is stitched into chain 2 after ``u_apb_regs.nonfinite_flag``. The version field's bits 8
and 9 take each other's next-state logic, which needs no spare.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Spare
     - Cell
     - Function
   * - ``spare_control_1_flop_0``
     - ``SDFHx1_ASAP7_75t_R``
     - ``STATUS.SATURATED``, on the ungated ``core_clk`` leaf
   * - ``spare_control_1_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - Holds the bit unless ``CLEAR`` is taken
   * - ``spare_control_1_oa21_0``
     - ``OA21x2_ASAP7_75t_R``
     - The bit's next state, cleared in reset
   * - ``spare_control_1_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - A saturation in a stage that holds a word (stage 2 or 6 valid)
   * - ``spare_drain_2_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - A saturated conversion in either lane, from the lowest mantissa bit of stage 2
   * - ``spare_drain_3_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - A saturated sum in either lane: exponent 255 or more in stage 6, sum not zero
   * - ``spare_array_2_buf4_0``, ``spare_array_2_buf2_0``
     - ``BUFx4_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - Repeaters on the two 85 um nets from the drain to the sticky bit
   * - ``spare_control_1_buf4_0``
     - ``BUFx4_ASAP7_75t_R``
     - Drives the bit over 50 um to the answer register
   * - ``spare_control_0_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - ``request_select[1]`` in true polarity
   * - ``spare_control_0_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - The bit when the high select bit is 0
   * - ``spare_control_0_ao21_0``
     - ``AO21x1_ASAP7_75t_R``
     - STATUS bit 5 into the answer register, ahead of its hold buffers

The conversion is taken from stage 2's register rather than from the exponent compare in stage 1,
because the compare settles about 1,040 ps into the cycle at SS and the 85 um to the sticky bit then
missed setup by 27 ps (R22). An exact conversion leaves the lowest mantissa bit 0, because ``|A|`` is at
most 2^23 and so has at most 23 significant bits (*Dammam-WGE interface*, section FP32 conversion), so
that bit is set exactly when the conversion saturated. The select bits and ``CLEAR`` cross from
the APB side, and scan mode times them with one tester clock, so they are taken behind the hold buffers
that the other status bits already have (R22 and R23).

The ECO routed 38 nets: 12 new ones, and 26 whose pins it moved, with the five clusters' tie nets among
them. Sign-off counted 41 rerouted nets, the router having shifted three neighbours, against the bound of
50 in revision 2's targets. ``make rerouted-nets`` names them from release 1.1's routed DEF and revision
2's, and shows that no clock net's wiring changed (R28). No cell was added, removed, resized or moved (R25). The plan takes about 10 s
and the routing 6 s on 8 threads.

Spares left for revision 3, by kind: 92 ``inv``, 61 ``nand2``, 60 ``nor2``, 60 ``ao22``, 30 ``ao21``,
30 ``oa21``, 30 ``buf2``, 29 ``buf4`` and 30 ``flop``, 422 cells, besides every cluster's tie cell. By
region 208 lie in the array, 84 in the feeder, 82 in the drain and 48 in the control clusters. Control cluster 1
has given its free-running flop, so a change that needs another ungated register must move a spare
flop's clock pin to an ungated leaf in metal. ``build/eco/plan/spares_used.tsv`` lists the spares used.

950 MHz part
------------

The 950 MHz part, sign-off configuration ``dammam_wge_950``, has revision 2's function (*Dammam-WGE
interface*, section Revisions) at a ``core_clk`` period of 1.052 ns. Its registers, ``ID`` included, read
as revision 2's. It was laid out anew from synthesis in the same outline, with the same pins, macros and
power grid, and its LEF opens the windows round the pins by the same rule, so it takes revision 2's place
and connections in the NPU. Every one of its 502 pins has revision 2's layer, shape and position, the 16
scan chain ends on the north edge included, which the part's stitching keeps at release 1.1's places
rather than over its own chain strips. No cell position, clock tree or routing is shared
with revision 2. The pins, supply straps, resets, test ports, macros and port budgets described above
hold for the part unchanged, since the budgets are absolute, but the measured figures do not. Use the
ones below.

The part's final layout is that of R37, which rebuilt the layout from the stitching on. R37 ran the
router's own check (no violation left), the project's own checks, with the four-state reset simulation
still at a 1.176 ns core period (R40 repeated it at 1.052 ns), the Liberty, pin access, pin comparison,
scan-skew and correlation checks, the strap-end drop, and sign-off's ``parasitics``, ``slack``,
``electrical``, ``clocks``, ``ir`` and ``power`` checks. It did not run sign-off's other checks, among
them ``drc``, ``lvs``, ``equiv``, ``constrained`` and ``gatesim``. Those ran in R38, the whole sign-off
of a fresh build whose layout files are byte-equal to R37's, and passed there. R36 ran the whole sign-off
on the part's earlier layout, which differed from scan stitching onwards, and its ``bench``, ``coverage``
and ``mutants`` results hold for this layout too, since they depend only on the RTL and the testbench.

The part's power is that of the testbench's workload at the typical corner and the part's own period,
over a run of 3,756.2 ns. With either feed the static drop is worst at ``u_quant_rf``, and its limit is
3%.

.. list-table::
   :header-rows: 1
   :widths: 46 36 18

   * - Figure
     - Value
     - Run
   * - Standard cells, with fill, taps and spares
     - 8.8 mW
     - R37
   * - Clock tree, 702 buffers and clock gates
     - 2.8 mW
     - R37
   * - SRAM macros, their Liberty power
     - 37.1 mW
     - R37
   * - SRAM macros, 2.5 mW assumed for each of nine
     - 22.5 mW
     - assumed
   * - Total (limit 74.2 mW)
     - 71.17 mW
     - R37
   * - Static drop, three points along each strap
     - 1.295% on ``VDD`` (9.06 mV), 1.307% on ``VSS`` (9.15 mV)
     - R37
   * - Static drop, north and south ends of each strap
     - 2.21% on ``VDD`` and on ``VSS`` (15.4 mV)
     - R37, strap-end analysis

The clock figures below come from the project's own clock tree check on the routed layout, and the
slacks from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion delay to the latest sink, with the late derate
     - 283.7 ps
     - 181.7 ps
     - R37
   * - Mean arrival at the core registers
     - 216.1 ps
     - 132.7 ps
     - R37
   * - Skew among the late arrivals
     - 77.1 ps
     - 61.2 ps
     - R37
   * - Offset of the stream port registers from the mean arrival
     - 41.7 ps
     - 26.9 ps
     - R37
   * - Skew among each array cell's loop registers, worst cell
     - 2.7 ps
     - 2.8 ps
     - R37
   * - Worst setup slack, functional mode
     - +47.4 ps
     -
     - R37
   * - Worst hold slack, both modes
     -
     - +6.9 ps
     - R37

On sign-off's extraction the latest port register, ``u_core_rst.second_stage``, is clocked 41.6 ps
after the mean arrival at SS, of the 52.6 ps that sign-off allows (R37).

Give the NPU registers that talk to the part's streams the part's own insertion delay. The table below
compares the part's committed Liberty views (``views_950/``, from R37's layout) with revision 2's at a
few ports, with a 20 ps transition at the clock pin and at the input, a 5 fF load, and the larger of
rise and fall. The arcs start at the block's clock pin. Over all stream inputs the part's setup and hold
times differ from revision 2's by up to 96 ps at SS, bit by bit and in either direction, so time the
part with its own views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Port
     - Arc
     - 950 MHz, SS
     - Revision 2, SS
     - 950 MHz, FF
     - Revision 2, FF
   * - ``act_tdata[0]``
     - Setup / hold
     - -12.9 / 115.9 ps
     - 34.9 / 89.6 ps
     - -27.5 / 84.5 ps
     - -9.3 / 73.7 ps
   * - ``act_tvalid``
     - Setup / hold
     - 91.7 / 152.9 ps
     - 168.1 / 128.6 ps
     - 41.5 / 93.8 ps
     - 73.6 / 77.3 ps
   * - ``err_tdata[0]``
     - Setup / hold
     - -11.7 / 110.4 ps
     - 2.5 / 119.4 ps
     - -27.1 / 79.4 ps
     - -19.1 / 76.9 ps
   * - ``grad_tready``
     - Setup / hold
     - 258.5 / 93.2 ps
     - 326.9 / 112.0 ps
     - 117.6 / 64.5 ps
     - 158.2 / 78.5 ps
   * - ``apb_pwdata[0]``
     - Setup / hold
     - 888.3 / -18.2 ps
     - 562.6 / -38.3 ps
     - 428.0 / -3.3 ps
     - 275.9 / -12.8 ps
   * - ``act_tready``
     - Clock to output, latest
     - 521.3 ps
     - 504.8 ps
     - 305.4 ps
     - 267.9 ps
   * - ``grad_tvalid``
     - Clock to output, latest
     - 588.0 ps
     - 588.4 ps
     - 353.3 ps
     - 328.6 ps
   * - ``grad_tdata[0]``
     - Clock to output, latest
     - 435.4 ps
     - 449.2 ps
     - 233.0 ps
     - 244.3 ps
   * - ``apb_prdata[0]``
     - Clock to output, latest
     - 597.8 ps
     - 529.0 ps
     - 290.3 ps
     - 259.7 ps

The part has 1,490 hold buffers (R37) against revision 2's 1,319: 394 on the stream input registers,
458 at SRAM inputs, 95 at scan inputs and 543 elsewhere. Repair also swapped 104 of the stream inputs'
port buffers for HB2xp67 delay cells. A stream input may change at the mean clock arrival, so every
stream bit in use but the two ``tvalid`` carries one to three delay cells (*Dammam-WGE implementation
plan*, section 950 MHz part).

Each of the 31 spare clusters holds revision 2's mix (Spare cells) and a second ``SDFHx1_ASAP7_75t_R`` of
kind ``free_flop``, which takes the clock net of the nearest free-running register, so a cluster has 16
cells with its tie cell and the part 496. Of the 62 spare flops, 29 sit behind clock gates and 33 run
free: the 31 flops of kind ``free_flop`` and the plain flops of control clusters 1 and 3, whose nearest
register is itself free-running. The array's clusters keep to the tenth of its cells at its west and east
edges, where the feeder's data enters each row and the results leave through the drain multiplexers.
``views_950/spares.tsv`` lists every spare with its master and place, and
``views_950/spare_clusters.tsv`` every cluster. The ``dont_touch`` rules of Spare cells hold unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 10 14 46

   * - Region
     - Clusters
     - Cells
     - Gated flops
     - Free-running flops
     - Centres, x and y in um from the die's southwest corner
   * - Feeder
     - 6
     - 96
     - 6
     - 6, ``core_clk``
     - (27, 18), (26, 30), (20, 63), (39, 22), (46, 47), (56, 68)
   * - Array
     - 15
     - 240
     - 15
     - 15, ``core_clk``
     - West edge (71, 12), (71, 24), (71, 40), (71, 52), (71, 64), (72, 77), (71, 91), (72, 101). East
       edge (112, 11), (112, 28), (113, 47), (115, 60), (115, 73), (113, 88), (113, 105)
   * - Drain
     - 6
     - 96
     - 6
     - 6, ``core_clk``
     - (123, 37), (130, 48), (125, 56), (127, 65), (128, 73), (121, 94)
   * - Control
     - 4
     - 64
     - 2
     - 4 ``apb_clk``, 2 ``core_clk``
     - (34, 6), (34, 20), (120, 10), (50, 63)

The part's hand-off folder is ``views_950/``, which holds the same text views as ``views/`` and the two
spare lists. ``make PART=950 views`` builds its netlist, GDS and SS and FF SPEFs into
``build/flow_950/final/``, and they are not committed, as for revision 2 (GDS 68 MB, each SPEF 48 MB).
Release 1.3 committed the netlist compressed, and release 1.4 took it out of git. ``make check-pins`` compares every pin of ``views_950/dammam_wge.lef`` with
revision 2's abstract, and ``make PART=950 check-pin-access`` routes a parent to all 500 signal pins
(R37). ``make PART=950 check-liberty`` finds every interface of the part's views within its budget, with
at least +104.5 ps of setup (``grad_tready``, SS) and +37.3 ps of hold (``apb_rst_n`` in scan mode, FF)
(R37). The scan chains keep their clocks and lengths but are stitched anew, with 805 flops in chains 2,
4 and 6 and 804 in chains 0, 1, 3 and 5 (R37, own scan checks), and 50 in chain 7. The scan constraints
allow the same clock pin skew as revision 2's (Test). On sign-off's extraction the part's layout allows
``core_clk`` to reach its pin up to 57.1 ps after ``apb_clk`` or 118.1 ps before it (R37), which leaves
17.1 ps and 18.1 ps beyond the constraints' 40 ps and 100 ps. ``make PART=950 scan-skew`` derives these
bounds and ``views_950/scan_skew.txt`` holds them. What is not checked below holds for the part too.

Two items of the released part are known and not fixed. Eleven inverters in its final netlist drive
nothing: ``rebuffer25``, ``rebuffer64``, ``rebuffer184``, ``rebuffer187``, ``rebuffer511``,
``rebuffer612``, ``rebuffer1794``, ``rebuffer1802``, ``rebuffer1813``, ``_3245_`` and ``_3246_``. Until
the chains are stitched, each scan input is connected to its own flop's ``QN``, and the repair in global
placement left these inverters with such a scan input as their only load. The stitching moved those scan
inputs to their chain neighbours, and no later stage removes a cell without a load. They cost area and
leakage alone. The routed timing reports in ``views_950/timing/`` list 209 unconstrained endpoints in
func mode, against revision 2's 170. Both lists hold the 83 input bits that the block leaves unread, 48
unused macro read outputs, 5 macro write clock pins and the outputs of 30 unused spare flops. The 39 more
are the outputs of the 31 ``free_flop`` spares, of control cluster 1's spare flop, which revision 2 uses,
and of the eleven inverters, less four inverters of release 1.1's layout that drive nothing. Sign-off's
``constrained`` check found no unconstrained endpoint in R36, whose layout has the same eleven inverters
and the same 209 in its timing reports.

Revision 3
----------

Revision 3, sign-off configuration ``dammam_wge_rev3``, is the 950 MHz part with every SRAM clock pin
gated on its own port's accesses. It has revision 2's function and registers, ``ID`` included, at a
``core_clk`` period of 1.052 ns, and takes the 950 MHz part's place and connections in the NPU: the same
outline, macro positions and power grid, and all 502 pins equal to revision 2's in layer, shape and
position (``make PART=rev3 check-pins``). It was laid out anew from synthesis, so no cell position, clock
tree or routing is shared with the 950 MHz part. Its final layout in release 1.6 is R70, signed off by R71,
and replaces release 1.5's (R64) and release 1.4's (R48), whose views and checksums are those of their
records.

Each SRAM wrapper holds one clock gate (``ICGx2_ASAP7_75t_L``) per macro clock pin, 14 in all:
``u_act_tile0.u_clock_gate`` and its three siblings gate the tile SRAMs' ``clk`` on ``chip_enable``, and
``u_grad_bank0.u_write_gate`` and ``u_read_gate`` (and those of the other banks and of ``u_quant_rf``)
gate each register file's ``wclk`` on ``write_enable`` and ``rclk`` on ``read_enable``. Their test enable is
``scan_en``, so in scan shift every macro pin sees every edge, as in the 950 MHz part, and in capture
the gates follow their enables. The macros' own enable pins are driven as before. Each gate stands on
the free site nearest its pin, 2.7 to 4.5 um away, and 16 um for gradient bank 0, whose pins face the
gap between the bank columns. The gates change nothing at the ports. That they leave revision 2's function
rests on the testbench, which passes on both at the gate level, and on ``make check-gating``, since the
macros' clock pins differ and no proof compares the two netlists. The final netlist is proved equal to
revision 3's RTL.

Revision 3 also clears the register crossing after an APB reset (*Dammam-WGE interface*, sections
Revisions and Clocks and resets). The reset drops a waiting request whatever the core has seen of it, and
the first core-register access after the reset waits until the core has seen the drop, so that no late
answer to the abandoned request can complete it. From release 1.6 this holds however closely the resets
follow each other. That access takes up to about ten ``core_clk`` and five ``apb_clk`` cycles longer than
others, and every other access takes the cycles that it took before. The mend adds four registers on the
APB side (``u_apb_regs.flush_request``, ``qualifiers_loaded`` and the two of ``u_flush_done_sync``) and
five in the core (the two of ``u_flush_sync`` and the three of ``flush_delay``), so scan chain 7 holds 54
flops.

Release 1.1, revision 2, the 950 MHz part and release 1.4's revision 3 keep the fault, which none of them
shows at its own ``core_clk``, and release 1.5's revision 3 keeps it after APB resets in quick succession.
If your NPU can run ``core_clk`` slower than about 1.3 times the frequency of ``apb_clk`` with one of
them, wait at least five ``core_clk`` cycles and three ``apb_clk`` cycles after every rise of ``apb_rst_n``
before the first core-register access. The late answer then has risen and fallen before the access raises
its request. This wait is reasoned from the design: the answer rises within three
``core_clk`` cycles of the reset being seen and reaches the APB side two ``apb_clk`` edges later. No
committed test checks it.

Revision 3's Liberty views (``views_rev3/``) have the same arcs as the 950 MHz part's, with its own
figures. Like every view of the block they carry no power. Use the workload power below, which is that
of the testbench's workload at the typical corner over a run of 3,761.4 ns at 1.052 ns (R71):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 950 MHz part (R37)
     - Revision 3 (R71)
     - Run
   * - Standard cells, with fill, taps and spares
     - 8.8 mW
     - 8.6 mW
     - R71
   * - Clock tree, buffers and clock gates
     - 2.8 mW
     - 2.7 mW
     - R71
   * - SRAM macros, their Liberty power
     - 37.1 mW
     - 12.8 mW
     - R71
   * - Each tile SRAM, its Liberty power
     - 2.70 to 2.74 mW
     - 1.97 to 2.02 mW
     - R71
   * - Each gradient bank, its Liberty power
     - 5.24 to 5.25 mW
     - 0.26 mW
     - R71
   * - Quantizer register file, its Liberty power
     - 5.25 mW
     - 3.80 mW
     - R71
   * - SRAM macros, 2.5 mW assumed for each of nine
     - 22.5 mW
     - 22.5 mW
     - assumed
   * - Total (revision 3's limit 50.0 mW)
     - 71.17 mW
     - 46.66 mW
     - R71
   * - Static drop, three points along each strap
     - 1.295% on ``VDD``, 1.307% on ``VSS``
     - 1.06% on ``VDD``, 1.07% on ``VSS``
     - R71
   * - Static drop, north and south ends of each strap
     - 2.21% on ``VDD`` and on ``VSS``
     - 1.82% on ``VDD`` and on ``VSS``
     - R70, strap-end analysis

The saving is an estimate on the kit's abstract macro views, which charge 1.345 pJ on every edge at each
macro clock pin, whatever the enables. A production SRAM normally stops its own clock when it is not
enabled, so on silicon the saving would be smaller, and no datasheet was at hand to size it. Revision 3's
goal of 50.0 mW is met in the kit's model only: a model that charged a deselected edge 13% of an access
would miss it (*Dammam-WGE implementation plan*, section Revision 3).

Clock and timing figures of the routed layout, from the project's own clock check (R70) and sign-off
(R71). The project holds revision 3's tree to targets of 65 ps of skew and 30 ps of port register offset,
and its hold buffers to 1,150, to keep margin for the movement seen between two 950 MHz layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion delay to the latest sink, with the late derate
     - 281.9 ps
     - 185.8 ps
     - R70
   * - Skew among the late arrivals, registers and SRAM clock pins
     - 56.8 ps
     - 51.1 ps
     - R70
   * - SRAM clock pins, against the registers' mean arrival
     - 212.2 to 242.3 ps, mean 231.4 ps
     - 126.5 to 139.1 ps, mean 144.9 ps
     - R70
   * - Offset of the stream port registers from the mean arrival
     - 14.8 ps
     - 17.4 ps
     - R70
   * - Worst setup slack, functional mode
     - +33.7 ps
     -
     - R71
   * - Worst setup slack, accumulate loop
     - +46.0 ps
     -
     - R71
   * - Worst hold slack, both modes
     - +20.2 ps
     - +4.5 ps
     - R71

Revision 3 has 1,085 hold buffers (228 at SRAM inputs, 87 at scan inputs), SLVT on 8.44% of its 40,716
logic cells, and no cell that drives nothing (R70). Its spares are the 950 MHz part's mix, 62 flops of
which 26 sit behind clock gates and 36 run free, listed in ``views_rev3/spares.tsv`` and
``views_rev3/spare_clusters.tsv``. A cluster's first flop takes the clock of the register nearest the
cluster, which in revision 3's placement is free-running for two more array clusters and one more control
cluster than in the 950 MHz part (R70).
On sign-off's extraction its layout allows ``core_clk`` to reach its pin up to 59.6 ps after ``apb_clk``
or 118.8 ps before it in scan mode (``views_rev3/scan_skew.txt``), beyond the constraints' 40 and 100 ps.
``make PART=rev3 views`` builds its netlist, GDS and SPEFs into ``build/flow_rev3/final/``, and
``make PART=rev3 handoff`` copies the text views into ``views_rev3/``. What is not checked below holds
for revision 3 too.

What is not checked
-------------------

The following were not checked for the block, and you must cover them at chip level where your flow
requires them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Reason
   * - Current density (electromigration) of the grid and signal wires
     - The kit's technology LEF gives no DC or AC current-density rules, so there is nothing to check
       against
   * - Dynamic voltage drop
     - Only the static drop is computed, from the workload's average power. No vector-based or vectorless
       dynamic analysis was run
   * - Antennas
     - The kit has no antenna rules, so sign-off's ``antenna`` check has nothing to judge
   * - Crosstalk and noise
     - No signal-integrity analysis was run. Timing uses one set of RC rules, without coupling windows
   * - DRC of the whole die
     - The kit's deck runs on a sample of windows in each sign-off run, and 13 rules that the kit's own
       blocks break are not judged. The SRAM macros are black boxes without layout
   * - LVS with devices
     - The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins, but extracts
       no devices
   * - SRAM timing, power and layout
     - The kit ships typical-corner Liberty and abstracts alone, so every figure that rests on the macros
       is an estimate, and the GDS holds them as empty cells
   * - Glitch power
     - The workload's activity comes from a simulation without cell delays
   * - Fanout
     - Neither the Liberty nor the constraints limit fanout
   * - Equivalence in scan mode, and a full proof of every part
     - Every proof of a final netlist against its RTL holds ``scan_en`` at 0, so the scan paths rest on
       the project's chain and shift checks. Sign-off's ``rtl`` check leaves 384 to 395 of about 18,240
       compare points of each part to 20,000 random cycles. The project's own proof, complete, was run
       on revision 3's final netlist in the release runs

Hand-off files
--------------

``make views`` builds every view into ``build/flow/final/``, and ``make timing-reports`` writes the routed
timing reports. ``make signoff`` builds the views from a clean checkout and runs the whole sign-off on
them. The text views are committed in ``views/`` at the root of the repository. For revision 2,
``make eco-views`` and ``make eco-timing-reports`` build the same files from its routed database in
``build/eco/layout/`` into ``build/eco/final/``, and ``make handoff`` copies its text views into
``views/``. For the 950 MHz part, ``make PART=950 views`` and ``make PART=950 timing-reports`` build them
into ``build/flow_950/final/``, and ``make PART=950 handoff`` copies its text views, the spare lists and
the last scan-mode skew into ``views_950/``. Revision 3's are built the same way with ``PART=rev3`` into
``build/flow_rev3/final/`` and copied into ``views_rev3/``, which holds the same files as
``views_950/``. The sign-off of revision 2, the 950 MHz part and revision 3 holds every committed view
but the scan-mode skew equal to the one that it builds.

.. list-table::
   :header-rows: 1
   :widths: 22 20 11 11 36

   * - View
     - Built by
     - In ``views/``
     - In ``views_950/`` and ``views_rev3/``
     - Checked by
   * - GDS
     - ``make views``
     - no
     - no, 68 MB
     - Sign-off, ``drc`` and ``lvs``
   * - LEF abstract
     - ``make views``
     - yes
     - yes
     - Written from the signed-off layout. Your own sign-off's ``macros`` check compares its pins with the
       Liberty and the RTL. ``make check-pin-access`` routes a parent to every signal pin
   * - Liberty, SS and FF, functional mode (``dammam_wge_ss.lib``, ``dammam_wge_ff.lib``)
     - ``make views``
     - yes
     - yes
     - ``make check-liberty``, a timing check at the parent level
   * - Liberty, SS and FF, scan mode (``dammam_wge_scan_ss.lib``, ``dammam_wge_scan_ff.lib``)
     - ``make views``
     - yes
     - yes
     - ``make check-liberty``, with the tester's budgets
   * - Netlist
     - ``make views``
     - no; the release record gives its checksum
     - no; the release record gives its checksum
     - Sign-off, ``equiv``, ``rtl`` and ``gatesim`` on the same layout
   * - Spare cells, one line a cell (``spares.tsv``) and by cluster (``spare_clusters.tsv``)
     - ``make views``
     - no
     - yes
     - Written from the final DEF
   * - SPEF, SS and FF
     - ``make views``
     - no
     - no, 48 MB each
     - None of its own. It is the extraction behind the Liberty view of its corner, and sign-off
       extracts afresh
   * - SDC of each mode at SS and FF (``dammam_wge_func_ss.sdc``, ``dammam_wge_func_ff.sdc``,
       ``dammam_wge_scan_ss.sdc``, ``dammam_wge_scan_ff.sdc``)
     - ``make views``
     - yes
     - yes
     - Sign-off, ``sdc``, ``constrained`` and ``exceptions``. ``make check-macro-derate`` holds each
       file's macro derates to its corner's row
   * - Routed timing reports
     - ``make timing-reports``
     - yes
     - yes
     - Sign-off, ``slack``, which times the same layout
   * - Scan-mode skew between the clock pins (``scan_skew.txt``)
     - ``make PART=950 scan-skew`` or ``make PART=rev3 scan-skew``, on sign-off's extraction
     - no
     - yes
     - ``make check-scan-skew-view`` of the part holds it equal to the last run's summary

Each register instance in the netlist, the DEF, the SPEF, the mode constraints and the timing reports is
named after its RTL register and bit, under its module path, as in
``u_mac_array.g_row[3].g_col[3].u_cell.accumulator[1]``. The names hold dots and brackets, so write them
as escaped identifiers in Verilog and escape the brackets in DEF and SPEF. No name holds a ``$``.
``make check-names`` fails on a name with a ``$``, on an instance name that is used twice and on an
instance named like a net.

The timing views are written one mode and corner per session, from that mode's constraints without the
port drivers. The timing-model writer counts the clock port's driver into every arc, and with both
corners loaded it gives every view the slow corner's clock-to-output. The scan-mode views have arcs for
``scan_en``, the chain ends and both resets against both clocks, with ``test_mode`` held at 1, so time
them with both clocks from one tester clock.

The arcs of the Liberty views start at the block's clock pin and include its own insertion delay, so
time them with the parent's clock at that pin. ``make check-liberty`` does so under a parent netlist that
ties out every port, with the budgets above, BUFx4 drivers and 5 fF loads. It finds every synchronous
input with setup and hold arcs, every output with a clock-to-output arc and the 83 unused inputs with
none, and every interface within its budget. In the scan mode it drives both clocks at 10 ns, holds
``test_mode`` at 1 and gives the chain ends, ``scan_en`` and both resets the tester's 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 20 20 18

   * - Interface
     - Mode
     - Budget
     - SS setup / hold
     - FF setup / hold
     - Run
   * - Activation
     - func
     - 590 ps
     - +196.3 / +124.9 ps
     - +367.1 / +71.2 ps
     - R19
   * - Error
     - func
     - 590 ps
     - +199.4 / +107.2 ps
     - +373.7 / +69.8 ps
     - R19
   * - Gradient
     - func
     - 470 ps
     - +157.4 / +142.9 ps
     - +402.3 / +80.7 ps
     - R19
   * - APB
     - func
     - 2,250 ps
     - +1,874.8 / +98.3 ps
     - +2,310.7 / +45.5 ps
     - R19
   * - Scan chain ends, core chains
     - func
     - 590 ps
     - +212.0 / +148.9 ps
     - +392.7 / +77.3 ps
     - R19
   * - Scan chain ends, chain 7
     - func
     - 590 ps
     - +4,022.1 / +51.2 ps
     - +4,202.0 / +29.4 ps
     - R19
   * - Scan chain ends, core chains
     - scan
     - 4 ns
     - +5,626.0 / +148.9 ps
     - +5,806.7 / +77.3 ps
     - R19
   * - Scan chain ends, chain 7
     - scan
     - 4 ns
     - +5,612.1 / +51.2 ps
     - +5,792.0 / +29.4 ps
     - R19
   * - ``scan_en``, both clocks
     - scan
     - 4 ns
     - +5,012.8 / +169.8 ps
     - +5,497.4 / +94.2 ps
     - R19
   * - ``core_rst_n``, both clocks
     - scan
     - 4 ns
     - +5,073.9 / +106.5 ps
     - +5,229.9 / +60.5 ps
     - R19
   * - ``apb_rst_n``
     - scan
     - 4 ns
     - +3,079.8 / +56.1 ps
     - +3,418.7 / +26.2 ps
     - R19

Releases
--------

Release 1.6 is commit 456649a (``git checkout 456649a``). It mends revision 3's register crossing after
APB resets in quick succession and lays revision 3 out anew, with a testbench run of three resets and
resets in quick succession in the register block's own check. Its views are those in ``views_rev3/``, and the layout files of release 1.1, revision 2 and the
950 MHz part keep the checksums of their records. Its record, ``runs/r68-release-1.6.rst``, holds the
new layout's runs, ``make signoff`` from a clean checkout (R72), which signs off all four configurations,
the release run of revision 3 (R73), and revision 3's hand-off checksums.

Release 1.5 is commit 5163d1a (``git checkout 5163d1a``). It mends revision 3's register crossing after a
single APB reset and lays revision 3 out anew. Its record, ``runs/r56-release-1.5.rst``, holds ``make
signoff`` from a clean checkout (R66), which signs off all four configurations, the release run of
revision 3 (R67), and revision 3's hand-off checksums.

Release 1.4 is commit 8cb4dc2 (``git checkout 8cb4dc2``). It adds revision 3, before the crossing mend,
and corrects the 950 MHz part's hand-off: its netlist leaves git, every path report names the period file and the extraction that it
read, the four-state reset simulation and the CLEAR cover run at each part's period, and the readout
test sweeps ``READOUT`` across the end of the drain with seed 1 in every part's list. The layout files of
release 1.1, revision 2 and the 950 MHz part keep the checksums of their records, the path reports
compared without the two lines that their heads gained. Its record, ``runs/r52-release-1.4.rst``, holds
``make signoff`` from a clean checkout of the release commit (R54), which signs off all four
configurations, and the release run of revision 3 (R55), and compares the 950 MHz part with revision 3.

Release 1.3 is commit c40aea6 (``git checkout c40aea6``), signed off by ``make signoff`` from a clean
checkout (R38), which signs off release 1.1, revision 2 and the 950 MHz part, and by the release run of
the 950 MHz part (R39). It adds the 950 MHz part, whose views are those in ``views_950/``, and leaves
every file of release 1.1 and revision 2 with the checksums of their records. Its record,
``runs/r38-release-1.3.rst``, compares revision 2 with the 950 MHz part and gives the size and checksum
of every 950 MHz hand-off file.

Release 1.2.1 is commit 7ad70c8 (``git checkout 7ad70c8``), signed off by ``make signoff`` from a clean
checkout (R29) and by the release run of revision 2 (R30). It keeps every layout file and view of release
1.2, with the checksums of its record. Its testbench reaches the cycle in which a saturation meets a ``CLEAR``, revision
2's power is measured over release 1.1's workload run, the scan-mode skew above comes from sign-off's
extraction, and ``make rerouted-nets`` names the rerouted nets. Its record is
``runs/r28-release-1.2.1.rst``.

Release 1.2 is commit 301effa (``git checkout 301effa``), signed off by ``make signoff`` from a clean
checkout (R26) and by the release run of revision 2 (R27). It is revision 2 (*Dammam-WGE interface*,
section Revisions), made in metal alone on release 1.1's layout, with the hand-off corrections that these notes describe: a window round each pin in the
LEF, the clock pins' skew in scan mode, one SDC per mode and corner, and every path group in the timing
reports. Its views are those in ``views/``, its runs are recorded in ``runs/r22-revision-2.rst``, and its
record, ``runs/r26-release-1.2.rst``, gives the size and checksum of every hand-off file.
``make signoff`` rebuilds release 1.1's layout from the unchanged scripts, checks its database, DEF,
GDS, netlist and SPEFs against release 1.1's recorded checksums, builds revision 2 with ``make eco`` and
signs off both. Release 1.1's sign-off configuration stays in ``signoff/dammam_wge.toml``, and revision
2's is ``signoff/dammam_wge_rev2.toml``, with the same limits, a ``[frozen]`` table on release 1.1's
routed layout and its own targets.

Release 1.1 is commit b82813f (``git checkout b82813f``), signed off by ``make signoff`` from a clean
checkout (R20) and by the release run (R21). Its views are those in ``views/`` at that commit, and its
record, ``runs/r19-release-1.1.rst``, gives the size and checksum of every hand-off file. Release 1.0 is
commit ed73626 (``git checkout ed73626``), whose record is ``runs/r16-release.rst``. Against release 1.0,
release 1.1 changes the layout, the constraints and the views, not the RTL or the outline, and adds the
scan-mode Liberty views, spare cells and decap. Its LEF differs in the supply pins and in the places of some
``scan_in`` and ``scan_out`` pins on the north edge, which follow their chains' strips. Nothing is open
in ``tb/pending``.
