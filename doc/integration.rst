Dammam-WGE integration notes
============================

Dammam-WGE is the weight-gradient engine of the on-device training NPU, and the NPU holds four copies of
it. Each copy is a hard block, laid out flat on ASAP7 and signed off at 850 MHz at the SS corner, with
nine SRAM macros inside. You place the copies, feed their supplies, clocks and resets, and route the NPU
around them. What the block does at its ports and registers is specified in *Dammam-WGE interface*, and
these notes refer to its sections rather than repeat them.

Every measured figure below is given with the run that produced it. The run records describe each run.

Stream progress
---------------

.. warning::

   Offer both input streams independently, or alternate between them in blocks of at most 32 steps
   (32 activation beats or 16 error beats). A source that sends a whole tile on one stream before it
   starts the other stalls both streams for good.

The engine pairs the tiles of the two streams in order and accepts neither stream more than 64 steps
ahead of the other (*Dammam-WGE interface*, section Error stream). The activation and error sources in
the NPU must therefore never wait for one stream to finish a tile before they serve the other. Two
independent channels meet the rule, and so does one channel that switches streams at least every 32 steps.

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

The LEF abstract obstructs the whole outline on every layer from M1 to M9. Signals inside use M1 to M7,
and M8 and M9 carry the supply meshes, so the kit's stack leaves no layer on which an NPU net could cross
a copy. Route the NPU's nets in channels that you leave between the copies, and reach each pin at its
edge on its own layer.

Supplies
--------

The supply pins are the M9 straps of the block's grid, which run north and south over the height of the
core. Positions are given from the southwest corner of the die.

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
     - 14
     - x = 6.16 um to 146.56 um, every 10.8 um
     - 1.6 um
   * - ``VSS``
     - M9
     - 14
     - x = 3.56 um to 143.96 um, every 10.8 um
     - 1.6 um

The block assumes that your grid feeds every strap at three points, at y = 8.4, 58.2 and 108.0 um, about
50 um apart. Those points stand in for the upper metals that the kit lacks, and sign-off computes the
static drop with them. In the kit's own stack M9 is the top layer, so there you can reach the straps only
at their north and south ends. The drop for that case comes from a separate analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Net
     - Feed
     - Static drop (limit 3%)
     - Run
   * - ``VDD``
     - Three points along each strap
     - 2.34% (16.4 mV, at ``u_grad_bank0``)
     - R11
   * - ``VSS``
     - Three points along each strap
     - 1.94% (13.6 mV, at ``u_grad_bank1``)
     - R11
   * - ``VDD``
     - North and south ends of each strap
     - 3.21% (22.4 mV, at ``u_quant_rf``)
     - R11, strap-end analysis
   * - ``VSS``
     - North and south ends of each strap
     - 2.86% (20.0 mV, at ``u_quant_rf``)
     - R11, strap-end analysis

The power below is that of the testbench's sustained workload at the typical corner and the signed-off
period. The share of the SRAM macros is assumed, not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power
     - Run
   * - Standard cells
     - 8.0 mW
     - R11
   * - Clock tree, 749 buffers and clock gates
     - 3.7 mW
     - R11
   * - SRAM macros, their Liberty power
     - 33.3 mW
     - R11
   * - SRAM macros, 2.5 mW assumed for each of nine
     - 22.5 mW
     - assumed
   * - Total
     - 67.4 mW
     - R11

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
     - 270.4 ps
     - 170.1 ps
     - R11
   * - Insertion delay to the latest sink, with the late derate
     - 289.8 ps
     - 182.2 ps
     - R11
   * - Mean arrival at the registers, from which the port budgets count
     - 224.4 ps
     - 132.8 ps
     - R11
   * - Skew over registers and SRAM clock pins, nominal
     - 65.0 ps
     - 52.3 ps
     - R11
   * - Skew among the late arrivals
     - 66.6 ps
     - 54.3 ps
     - R11
   * - Offset of the stream port registers from the mean arrival
     - 12.6 ps
     - 12.0 ps
     - R11
   * - Worst setup slack, functional mode
     - +43.7 ps
     -
     - R11
   * - Worst hold slack, both modes
     -
     - +9.7 ps
     - R11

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
``apb_clk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - Chain
     - Clock
     - Length
     - Run
   * - 0 to 6
     - ``core_clk``
     - 804 or 805 flops each
     - R11
   * - 7
     - ``apb_clk``
     - 50 flops
     - R11

Hold ``test_mode`` at 1 for the whole scan test. It bypasses both reset synchronizers, so that the reset
ports act on the registers directly. Raise ``scan_en`` to shift. The flops then take their scan inputs
and every clock gate opens. Both clocks run with a 10 ns cycle during the test. Sign-off times two modes:
functional use with both controls at 0, and test with ``test_mode`` at 1 and ``scan_en`` free within its
budget, which times shift, capture and the switch between them at the 10 ns cycle.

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
   * - ``test_mode``
     - Both
     - Held constant, so not timed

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

The kit also ships only a typical timing view of them. The constraints scale it to the corners by
derates taken from the kit's own cells, which ``scripts/macro_derate.py`` derives. The late derate is
the largest SS to TT delay ratio of those cells and the early derate their smallest FF to TT ratio, each
with the 5% on-chip variation on top. Both apply to the macros' delays, and the late derate also
lengthens their setup and hold times.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Derate
     - Value
     - Source
   * - Late, delays and setup and hold times
     - 1.64
     - ``scripts/macro_derate.py``
   * - Early, delays
     - 0.65
     - ``scripts/macro_derate.py``

Every figure that rests on the macros is an estimate: the timing of paths to and from them, the port
timing in the Liberty views, and the macros' share of power and drop. Once real memory views are
available, the block must be timed again with them and its views written anew.

Hand-off files
--------------

``make views`` builds every view into ``build/flow/final/``, and ``make timing-reports`` writes the routed
timing reports. ``make signoff`` builds the views from a clean checkout and runs the whole sign-off on
them. The text views are committed in ``views/`` at the root of the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - View
     - Built by
     - In ``views/``
     - Checked by
   * - GDS
     - ``make views``
     - no
     - Sign-off, ``drc`` and ``lvs``
   * - LEF abstract
     - ``make views``
     - yes
     - Written from the signed-off layout. Your own sign-off's ``macros`` check compares its pins with the
       Liberty and the RTL
   * - Liberty, SS and FF
     - ``make views``
     - yes
     - ``make check-liberty``, a timing check at the parent level
   * - Netlist
     - ``make views``
     - yes, compressed
     - Sign-off, ``equiv``, ``rtl`` and ``gatesim`` on the same layout
   * - SPEF, SS and FF
     - ``make views``
     - no
     - None of its own. It is the extraction behind the Liberty view of its corner, and sign-off
       extracts afresh
   * - SDC, ``func`` and ``scan``
     - ``make views``
     - yes
     - Sign-off, ``sdc``, ``constrained`` and ``exceptions``
   * - Routed timing reports
     - ``make timing-reports``
     - yes
     - Sign-off, ``slack``, which times the same layout

Each register instance in the netlist, the DEF, the SPEF, the mode constraints and the timing reports is
named after its RTL register and bit, under its module path, as in
``u_mac_array.g_row[3].g_col[3].u_cell.accumulator[1]``. The names hold dots and brackets, so write them
as escaped identifiers in Verilog and escape the brackets in DEF and SPEF. No name holds a ``$``.
``make check-names`` fails on a name with a ``$``, on an instance name that is used twice and on an
instance named like a net.

The timing views are written one corner per session, from the functional constraints without the port
drivers. The timing-model writer counts the clock port's driver into every arc, and with both corners
loaded it gives every view the slow corner's clock-to-output.

The arcs of the Liberty views start at the block's clock pin and include its own insertion delay, so
time them with the parent's clock at that pin. ``make check-liberty`` does so under a parent netlist that
ties out every port, with the budgets above, BUFx4 drivers and 5 fF loads. It finds every synchronous
input with setup and hold arcs, every output with a clock-to-output arc and the 83 unused inputs with
none, and every interface within its budget:

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Interface
     - Budget
     - SS setup / hold
     - FF setup / hold
     - Run
   * - Activation
     - 590 ps
     - +199.9 / +116.9 ps
     - +369.8 / +70.8 ps
     - R11
   * - Error
     - 590 ps
     - +179.4 / +112.4 ps
     - +357.1 / +72.0 ps
     - R11
   * - Gradient
     - 470 ps
     - +215.2 / +154.2 ps
     - +434.6 / +76.8 ps
     - R11
   * - APB
     - 2,250 ps
     - +1,749.4 / +71.3 ps
     - +2,264.7 / +36.4 ps
     - R11
   * - Scan chain ends, functional
     - 590 ps
     - +285.9 / +64.9 ps
     - +437.4 / +39.8 ps
     - R11

Release 1.0 is commit ed73626, signed off by ``make signoff`` from a clean checkout (R16) and by the
release run (R17). Its views are those in ``views/`` at that commit, and the release record gives the
size and checksum of every hand-off file.
