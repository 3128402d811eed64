Dammam-WGE implementation plan
==============================

Dammam-WGE is the weight-gradient engine of the on-device training NPU. It takes one step of a rank-1
update per cycle, an eight-wide slice of block floating-point activations and four rows of quantized
errors, and adds the 32 products into a 4 x 8 tile of accumulators. After 256 steps the tile is converted to
FP32 and added into one of 32 gradient slots, which you read out on a stream. The block is hardened flat on
ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C), with nine SRAM macros. The NPU holds four copies.

What is seen at the ports and registers, and the exact arithmetic, is specified in *Dammam-WGE interface*.
This document gives the structure, the sizes and margins and how they were derived, the clocking, the
floorplan and the power grid.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``wge_act_in``
     - Activation skid buffer. Writes each step's eight mantissas into the filling activation tile SRAM
       and pushes the step exponent into a 64-entry register FIFO. Takes the tile header from step 0.
   * - ``wge_err_quant``
     - Error skid buffer and quantizer. Writes one step a cycle into one half of a 64 x 64 register file
       while it tracks each row's largest exponent and non-finite flag. Reads the other half back, aligns,
       rounds and saturates, and writes four mantissas and the matching activation exponent into the
       filling error tile SRAM. Block exponents go to the row exponent registers of that set.
   * - ``wge_tile_ctrl``
     - State of the two tile sets (filling, full, computing), step counter, drain sequencing, the
       three-entry header queue, the idle flag and the counters.
   * - ``wge_feeder``
     - Reads both SRAMs of the computing set, forms each row's product exponent and registers one
       broadcast copy of the step for each array row.
   * - ``wge_mac_array``
     - ``ARRAY_ROWS`` x 8 ``wge_mac_cell`` and the drain multiplexers.
   * - ``wge_grad_acc``
     - Two drain lanes. Each cycle one bank word is read, its two gradients are added to two converted
       accumulators, and the word is written back.
   * - ``wge_grad_out``
     - Reads two banks a cycle into 128-bit beats, with a skid buffer, and owns the banks' read ports.
   * - ``wge_apb_regs``
     - APB registers in the ``apb_clk`` domain and the crossings to and from the core.

Core pipeline
~~~~~~~~~~~~~

The array is fed by a five-stage pipeline: F0 drives the step address, F1 captures the SRAM words in the
feeder, F2 forms the product exponents and loads the per-row broadcast registers, C1 multiplies and C2
accumulates. Only C2 is a loop. The broadcast registers are duplicates, one set per array row, so that each
broadcast net spans one row. Synthesis is told to keep them.

A tile takes 256 accumulate cycles and a drain of ``4 x ARRAY_ROWS`` cycles, in which the two lanes read
two accumulators a cycle. The feeder starts the next tile's reads during the drain, and the next tile's step
0 loads its product into the drained accumulator, so no clear cycle is needed. With four rows a tile takes
272 cycles, 32 x 256 / 272 = 30.1 multiply-accumulates per cycle on average, and exactly 32 in every
accumulate cycle.

Input pacing
~~~~~~~~~~~~

The activation side writes one step a cycle, so a tile fills in 256 cycles. The error stream carries two
steps a beat and the quantizer writes one step a cycle, so it accepts one beat every two cycles. Its register
file holds two 32-step blocks, so the quantizer can run two blocks ahead while it waits for a set.

A set is released at F0 of its step 255. The array then takes 4 more cycles to accumulate that step,
drains for 16, computes the tile in the other set and needs the refilled set at F0 of the tile after it,
289 cycles after the release. Both sides write a set in 256 cycles plus a pipeline of a few cycles, so a
tile is complete more than 20 cycles before the array needs it. The array, not the input side, sets the
period.

Arithmetic widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Bits
     - Reason
   * - Product ``p``
     - 16
     - Largest magnitude 128 x 127 = 16,256
   * - Product exponent
     - 9
     - 255 + 254 = 509
   * - Accumulator
     - 24
     - Product at the top with 8 guard bits. Three equal products of full size overflow, so the rescale is
       reached in short tests
   * - Accumulator exponent
     - 10
     - A tile's sum is at most 256 x 2^14 times its largest product's weight, so the exponent rises at most
       10 above 509
   * - Gradient
     - 32
     - FP32. A 24-bit accumulator converts exactly, so only the add rounds

The quantizer shifts an 8-bit significand right by 1 to 254 places. A shift of 9 or more gives 0, so the
shifter needs four control bits and a saturation flag.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 14 28

   * - Use
     - Macro
     - Count
     - Size (um)
     - Word
   * - Quantizer double buffer
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - One step, four BF16 rows
   * - Activation tile, ping-pong
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - Eight mantissas
   * - Error tile, ping-pong
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - Four mantissas and the activation exponent
   * - Gradient banks
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - Two FP32 gradients

The macros take 4,167 um2. Each sits behind a wrapper (``wge_sram_256x64``, ``wge_rf_64x64``,
``wge_rf_128x64``), and the project has its own simulation model of each, because the kit's register-file
models have the wrong ports and its RAM model ORs each write into the old word. Slot ``s``, word ``w`` lives
in bank ``w mod 4`` at address ``4s + w / 4``, so the drain touches the four banks in turn and a readout beat
reads two of them.

The kit ships typical-corner Liberty alone for these macros (0.7 V, 25 C). The constraints scale it to
each corner by the kit's own cells, with the 5% variation on top. ``scripts/macro_derate.py`` takes the
delay factors from a register's clock-to-output and buffers at mid-table (at most 1.56 from TT to SS, at
least 0.69 from TT to FF), and the setup and hold factors from the largest corner ratios of the kit's own
flops' setup and hold constraints. Sign-off allows no derate that makes a macro faster than its view and
asks for 10% either way on its delays, which sets the early delay at SS, the late delay at FF and the
hold time at FF. Each sign-off session reads its corner and takes that corner's row.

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

The flow loads both corners in one session, and the layout tool sets a derate for all corners at once, so
the flow takes the SS row's late delay and setup time and the FF row's early delay and hold time. At SS
it then reads the macros' hold time about 30 ps short, which the 164 ps of SS hold slack at their inputs
covers, and at FF their setup time about 42 ps long, which costs nothing at that corner. Release 1.0 gave
both corners the SS hold factor, so the flow padded every SRAM input at FF for an 82 ps hold time where
50 ps is needed. Every figure that rests on the macros is still an estimate.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Registers
   * - ``core_clk``
     - 1.176 ns
     - Everything but the APB side
   * - ``apb_clk``
     - 5.0 ns
     - APB registers and the APB half of each crossing
   * - Scan shift
     - 10 ns
     - Both clocks

The clocks are asynchronous. ``CONTROL.ENABLE`` crosses as a level through a two-flop ``wge_sync``. Commands
and reads cross as one four-phase request and acknowledge: the request's select and command bits are held
in ``apb_clk`` registers while the request is high, the core acts on the rise of its synchronized request,
and it loads an answer register that has no reset and loads only when it takes a request. The core answers
on one of two acknowledges, one for a normal answer and one for a refusal, each through its own ``wge_sync``.
A request that is still high when the core leaves reset is refused on the second, so an error that follows a
core reset too short for the APB side to see never changes a bit that the APB side may be sampling. The
core's reset is synchronized into the APB domain as a flag that ends core accesses with an error. In
functional mode every crossing is bounded in the constraints by ``set_max_delay -ignore_clock_latency``
and has no hold check.

Each domain has a reset synchronizer of two plain registers that resample the port reset in both
directions, so the internal reset asserts and releases two edges after the port. Every register uses
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset, and the synchronizer's
registers are scanned like the rest. The stream handshakes and ``apb_pready`` are ANDed with the
synchronizer outputs. They therefore fall after a clock edge, in a timed register-to-output path, and one
edge before the logic behind them resets, so no transfer completes into logic in reset. An asynchronous
clear here would drop them at any point of the neighbour's sampling window. ``test_mode`` bypasses both
synchronizers.

Scan is full scan in eight chains. Functional flops are swapped for ``SDFH`` cells after the floorplan and
stitched by location after the first global placement. The ``apb_clk`` registers form chain 7 and the core
registers are balanced over chains 0 to 6, so that no chain crosses between the clocks and no lockup latch
is needed. No chain ends on a synchronizer's first stage. Once the clock tree is built, each chain is
ordered again by clock branch, leaf and place, with the same flops, head and end, so that neighbours in a
chain share a leaf and a shift hop needs no hold buffer. Ordered by place alone, release 1.0 spent 889 hold
buffers on the scan inputs. Clock gates are ASAP7 ``ICG`` cells behind ``wge_clock_gate``, with the test
enable on ``scan_en``. They gate the array by row and stage, the feeder, the quantizer, the FIFO, the row
exponent registers, the drain lanes and the readout.

The flow times and repairs with one constraint file in which ``scan_en`` and ``test_mode`` are free, so that
shift paths behind the clock gates get hold repair, and ``scan_en`` gets its earliest arrival so that its
tree is repaired for hold too. ``func`` holds both at 0 by case analysis. ``scan`` holds ``test_mode`` at 1
and runs both clocks at 10 ns with one waveform, as one tester clock, with no exception between them, so
that paths between the domains have setup and hold checks. The tester drives ``scan_en`` and both resets
within 4 ns of its cycle, against each clock, so that the switch between shift and capture is timed at
every scan flop and clock gate. The resets pass the synchronizers' test bypass and, since no register has
an asynchronous reset, are timed with setup and hold at the data inputs, clock gate enables and outputs
that they reach. The scan mode therefore has no recovery or removal checks. The flow gives the reset
ports and the paths between the clocks a minimum delay of 0 against both clocks, so that its hold repair
covers what the scan mode times, and bounds the test-mode reset paths by the 6 ns that the tester leaves
of its cycle.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget
   * - Accumulate loop
     - 1,176 ps less 35 ps uncertainty, about 110 ps for the scan flop's clock-to-output and setup, and
       about 30 ps of derate on the launch and capture clock paths leaves about 1,000 ps. The 5% derate on
       the logic leaves about 950 ps for compare, shift, add and rescale, about 20 gate levels at SS LVT
   * - Stream inputs
     - 1,176 - 590 - 35 leaves about 550 ps from the pin to the first register, less setup. The skid
       registers sit within 40 um of their pins
   * - Stream outputs
     - ``tready`` has the same 590 ps and ``grad_*`` 470 ps: about 600 ps from the register's clock to the
       pin, counted from the mean clock arrival, less that register's offset from the mean (at most 50 ps)
   * - APB
     - 2,250 ps of 5,000 ps each way
   * - SRAM read
     - 218 ps typical clock-to-output, 358 ps with the late derate of 1.64, captured directly in a
       register
   * - Cells
     - 36,147 at ``ARRAY_ROWS`` = 4 in the first synthesis (R01), against the requirements' estimate of
       about 50,000, with a ceiling of 100,000
   * - Threshold voltage
     - LVT first, SLVT at most 25% of instances

Floorplan
---------

.. code-block:: text

     north: test ports
    +-------+---------+-------+---------+---------------------+--------+-------+
    | ACT   | input   | ERR   | feeder  |    MAC array        | drain  | GB    |
    | tile  | skid,   | tile  | and     |    ARRAY_ROWS x 8   | lanes, | banks |  east:
    | SRAMs | quant,  | SRAMs | row     |    (row r = error   | FP32   | 2 x 2 |  gradient
    | col   | RF,     | col   | copies  |     row r)          | adders |       |  stream
    |       | FIFO    |       |         |                     |        |       |
    +-------+---------+-------+---------+---------------------+--------+-------+
      core_clk at the SW corner          south: APB
     west: act stream (upper half), err stream (lower half)

The outline is set by the first synthesis at 54% starting utilization in a rectangle of about 1.3:1, and
is frozen with the RTL. The figures of the current outline are in the README and runs/.

The activation tile SRAMs stand in a column near the west edge and the error tile SRAMs in a second column
east of them, mirrored so that their pins (all on one edge, on M4) face east. The input skid buffers, the
quantizer with its register file and the exponent FIFO sit in the channel between the columns. Nets from
the outer column cross the inner one on M6, above the macros' M1 to M4 obstructions, while M5 and M7 carry
nets north and south over the macros. The four gradient banks stand in two columns of two at the east edge,
pins facing west. Every macro sits on the placement grid with a halo.

The array is placed from guides in the middle, row ``r`` beside the feeder's copy for row ``r``, so that
each broadcast net spans one row. The drain multiplexers sit on the east side of the array, next to the
lanes.

Pins are placed one by one in bit order along their edges, on the pin layer's tracks. The activation
stream runs from the middle of the west edge northwards and the error stream southwards, each starting
with ``tvalid``, ``tready`` and ``tlast`` beside bit 0 of its data, so that the activation beat's unused
bits lie at the north end. The gradient stream runs from south to north over the east edge. ``core_clk``
and ``core_rst_n`` stand under the activation tile column, APB is spread in order between the error tiles
and the gradient banks, and ``test_mode`` and ``scan_en`` stand in the middle of the north edge. Each
chain's ``scan_in`` and ``scan_out`` are moved above that chain's strip when the chains are stitched.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, shared with the neighbouring engine. The tree builder builds one
tree from that pin with clock wires estimated on M5, because a hand-built trunk leaves gated and ungated
branches unbalanced. It sizes each buffer for its load from BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f, with
a BUFx16f at the root. Leaves hold at most 24 registers within 10 um, which keeps the clock edge at the
registers near 50 ps at SS. Release 1.0 used BUFx12 throughout, 709 of them, and its tree drew 3.7 mW.

Before the tree is built, the 34 loop registers of each array cell (accumulator and exponent) are put on
one buffer of their own under the row's clock gate, so that each cell's loop launches and captures on one
leaf. In release 1.0 they sat on leaves of different branches, up to 46 ps apart, and the cells with the
largest spread had the least loop slack. The builder keeps these 32 buffers and sizes them with the rest.

Leaves that the builder leaves more than 15 ps ahead of the mean arrival get one more BUFx4, but only
where every path that their registers launch keeps 60 ps of setup slack, so that the added delay never
costs a setup path, and none of their registers captures from a stream or APB input. Those inputs may
change at the mean arrival, so a later capture clock costs a hold buffer on every input bit. The SRAM
clock pins are taken off the builder's macro tree and hung on the register tree, each beside the leaf
whose arrival and distance suit it best, and an SRAM whose pins would still arrive after every register
is fed from one level nearer the root.

Insertion delay must stay within 350 ps and skew within 80 ps over all core registers and SRAM clock pins
at every corner, the registers on port paths within 50 ps of the mean arrival, and the loop registers of
each array cell within 15 ps of each other at SS. The project's own clock script measures all four. It
holds the insertion limit to the latest arrival with the 5% late derate, which a neighbouring tree must
match, and the skew limits to the skew among the late arrivals. It also reports the nominal and early
figures.

Cells
~~~~~

Synthesis and repair choose from the LVT, RVT and SLVT cells of the kit, less the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cells
     - Reason
   * - Weak logic sizes (``xp33``, ``xp5``, ``xp67`` and the like, and ``x1p5``)
     - At SS with a typical net of 2.9 fF, INVxp33 takes 54 ps with a 104 ps output edge, where INVx1, of the
       same area, takes 24 ps with 38 ps. The loop has about 47 ps a gate level (Budgets), so these sizes
       would only be sized up again by repair
   * - DFFHQx4, DFFLQx4, the latches
     - No scan twin
   * - Scan flops
     - They come in at the scan swap
   * - HB2xp67 to HB4xp67, in synthesis and placement only
     - Synthesis takes them for plain buffers
   * - HB1xp67
     - Its 14 ps at FF is less than most hold fixes need, so repair strings it

HB2xp67 to HB4xp67 are free in the stages that repair hold, which load both corners. At FF an HB4xp67
delays a path by 34 to 44 ps in 0.102 um2, where a BUFx2 gives 16 to 26 ps in 0.073 um2, so a hold fix
needs one cell where it needed a string of buffers. Release 1.0 barred them with the other weak sizes and
spent 4,086 buffers on hold. With HB1xp67 free as well, the repair strung 1,255 of them, mostly in pairs on
the stream inputs (R18).

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the core and over the macros' M4 supply pins, M7 straps,
and M8 and M9 meshes. The M7 straps are needed because M6 and M8 are both horizontal, so an M8 mesh alone
would reach nothing below it. Block supply pins are the M9 straps, which run over the whole height of the
die to its north and south edges. Signals route on M1 to M7 only. Static IR drop must stay within 3% per
rail, with 2.5 mW for each macro.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - Layer
     - Width
     - Pitch of a pair
     - Direction
     - Set by
   * - M1, M2
     - 0.018 um
     - every row
     - horizontal
     - The cell rows
   * - M5
     - 0.12 um
     - 2.16 um
     - vertical
     - Reaching every row segment, 4 um at the shortest beside a macro
   * - M6
     - 0.288 um
     - 4.32 um
     - horizontal
     - Joining the macros' M5 straps often enough
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
     - Joining M6 to M8, about 12% of the M7 tracks
   * - M8, M9
     - 2.0 um
     - 6.0 um
     - horizontal, vertical
     - The drop with the straps fed at their ends

The standard cells and the clock tree draw about 10 mW in the workload, about 14 mA at 0.7 V over some
10,500 um2 of rows, or 1.3 uA per um2. A VDD rail feeds one row of 0.27 um, 0.36 uA per um of its
length. Between two M5 straps 2.16 um apart, the rails (M1 and M2 together, about 28 ohm per um) drop
about 6 uV. Each M5 strap gathers 2.9 uA per um and drops about 26 uV between the M6 straps, each M6 strap
gathers 5.8 uA per um and drops about 0.1 mV between the M7 straps, and each M7 strap about 0.05 mV
between the M8 straps. Below M8 the rows' current thus costs about 0.2 mV, 0.03% of the supply, and
would allow an M5 pitch several times larger. The M5 pitch is instead set by the shortest row segments:
a segment of 4 um must meet a strap of each net whatever its offset, which allows at most 3.7 um, and
2.16 um keeps the platform's track pattern. The M6 pitch is set by the macros: each macro's own M5 straps
reach the core grid only where they cross M6, through two V5 cuts at each crossing, and a gradient bank
draws up to about 10 mA through some 30 crossings.

Most of the drop lies in M8, M9 and the cuts between them, and in the current that the macros draw
(2.5 mW each is assumed on top of their Liberty power). M8 and M9 carry no signals, so each is two thirds
covered: pairs of 2 um straps, at the deck's width limit and the 1 um spacing of wide metal. Fed at their
ends alone, the M9 straps carry the middle of the die over half its height, and at 1.6 um every 10.8 um,
as in release 1.0, that alone took 3.21% of VDD.

Decap cells fill free row space before routing, largest first, in the array's guides and in a band
5.4 um wide beside each macro's halo, two sites clear of every neighbour so that their pins stay
reachable. Their capacitance comes from an AC run of the kit's cell netlists with the transistor
models at TT (``make decap-table``), since the Liberty gives none.

Spare cells
~~~~~~~~~~~

Clusters of spare cells are placed after global placement, so that a change after tape-out can be made
in metal alone: 15 in the array, 6 in the feeder, 6 in the drain and 4 in the control logic, each at the
middle of an equal share of its region's cells, found from the module paths of the placed cells. Each
cluster holds two NAND2, two NOR2, three inverters, an AO21, an OA21, two AO22 (the kit has no 2:1
multiplexer, so an AO22 with an inverter on the select stands in for one), a BUFx2, a BUFx4 and a scan
flop, with a tie-low cell. All inputs are tied low and the outputs are left open. The logic spares and
their tie cells are kept from repair by ``dont_touch``. The spare flops are not, since the tree builder
stops at a ``dont_touch`` flop, and each takes the clock net of the nearest register, so that it adds no
leaf of its own. Spare flops are on no scan chain.

Revision 2
~~~~~~~~~~

Revision 2 (*Dammam-WGE interface*, section Revisions) is made in metal alone on release 1.1's routed
layout, whose base layers are taped out. Its RTL is release 1.1's with ``eco/rtl.patch``. The sticky bit
needs a register that sees every cycle in which it can be set or cleared, and 30 of the 31 spare flops
sit behind clock gates, so it takes the one on the ungated ``core_clk`` leaf of the other sticky bits, in
control cluster 1. That leaf lies about 85 um west of the drain lanes, where the saturations occur, and
50 um north of the answer register. The conversion term is therefore taken from a register, stage 2's
lowest mantissa bit, which only a saturated conversion sets, rather than from the exponent compare, which
settles about 1,040 ps into the cycle. Each of the two 85 um nets gets a spare buffer halfway, in array
cluster 2, and the bit's output a BUFx4 towards the answer register. The version field's two bits trade
next-state logic, so that change needs no spare.

The plan touches 38 nets: 12 new ones, and 26 whose pins it moves, with the five used clusters' tie nets.
The router may shift a few neighbours while it fits them, so revision 2's targets bound the rerouted nets
at 50, about 30% over the plan, and allow no cell to be added, removed, resized or moved.

950 MHz part
~~~~~~~~~~~~

The 950 MHz part (``dammam_wge_950``) is revision 2's RTL laid out anew from synthesis at a ``core_clk``
period of 1.052 ns, in release 1.1's outline. Its floorplan, macro and pin positions, power grid and
clock tree structure are release 1.1's. ``PART=950`` selects it in make. Only the period file,
``constraints/period_950.sdc``, and three settings in ``flow/part_950.tcl`` differ from release 1.1's
implementation:

- Every placed cell that belongs to no group and stands inside a placement guide joins that guide's group
  before each legalization (``join_guides``, set by ``guide_new_cells``). The repair and clock buffers
  are the cells that this is for, but synthesized logic, port buffers and spare cells that placement
  left inside a guide join too (R37's detailed placement joined 179 repair buffers, 155 synthesized cells
  and 12 spare cells). The legalizer keeps every cell outside a group out of the guides, and with release
  1.1's settings it moved the repair buffers of the broadcast nets 40 to 52 um, beyond the guides' edges,
  which left -105.3 ps at detailed placement with ideal clocks (R32). With the buffers kept in their
  guides that stage met timing by 3.8 ps, and the largest move fell to 23.8 um (R33).
- Each spare cluster holds a second flop, on the clock of the nearest free-running register, and the
  array's clusters keep to the tenth of its cells at its west and east edges (R35).
- The stitching keeps the 16 scan chain ends at release 1.1's positions, which
  ``scan_pin_positions`` lists, instead of placing each pair over its own chain's strip. The part's
  strips lie a little apart from release 1.1's, and in the layout of R35 and R36 the stitching had moved
  these pins by up to 2.0 um, off the places where a parent built for revision 2 connects them. In the
  final layout (R37) every one of the 502 pins has revision 2's layer, shape and position, and
  ``make check-pins`` fails on any pin that differs.

The budgets are those of Budgets, derived again at 1,052 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget at 1.052 ns
   * - Accumulate loop
     - 1,052 ps less 35 ps uncertainty, about 110 ps for the scan flop's clock-to-output and setup, and
       about 30 ps of derate on the launch and capture clock paths leaves about 880 ps. The 5% derate on
       the logic leaves about 835 ps, 18 gate levels at SS LVT where 1.176 ns allowed 20. Twenty levels
       take about 42 ps each, which SLVT gives on about three quarters of them (INVx2 at SS: 28.7 ps
       RVT, 23.2 ps LVT, 19.6 ps SLVT)
   * - Stream inputs
     - 1,052 - 590 - 35 leaves about 427 ps from the pin to the first register, less setup, 124 ps less
       than at 1.176 ns, since the port budgets are absolute
   * - Stream outputs
     - About 427 ps for ``tready`` and 547 ps for ``grad_*`` from the register's clock to the pin,
       counted from the mean clock arrival, less that register's offset from the mean
   * - APB, SRAM read
     - Unchanged. The APB budget and clock do not depend on ``core_clk``, and an SRAM read's 358 ps
       still leaves the capturing path more than half the cycle
   * - Threshold voltage
     - SLVT at most 25% of the logic cells
   * - Port registers
     - Within 50 ps of the mean clock arrival, as at 1.176 ns (Budgets, Clock tree). The port budgets of
       the limits count from that mean with a minimum delay of 0, since every stream signal is sampled and
       driven on the rising edge (*Dammam-WGE interface*, section Ports). A register's offset therefore
       comes straight off the block's share: an output launched 50 ps late keeps 377 of its 427 ps
       (``tready``) or 497 of 547 ps (``grad_*``), and an input captured d after the mean needs d more
       delay on each bit at FF. Sign-off's clock check allows 5% of the period, 52.6 ps at 1.052 ns
       (R37) and 58.8 ps at 1.176 ns, so the 50 ps still binds
   * - Hold buffers
     - At most 1,500 in the whole netlist, the target to which release 1.1's layouts were built (R18)
       after release 1.0's 4,086 had helped push the workload power over its goal. Hold is checked at FF
       against the clock edge that launches the data, with the limits' 8 ps hold uncertainty and a minimum
       port delay of 0, none of which depends on the period, so the bound stands at 1.052 ns

In the final layout (R37, routed, on the flow's extraction) the worst loop path keeps 44.5 ps at SS, in
cell (1,2). Its clock-to-output and setup take 93 ps, and its 29 cells take 878 ps, about 30 ps a cell,
with 22 of them SLVT, 6 LVT and 1 RVT. The loop launches and captures on one leaf, so after the common
clock path's pessimism is removed the clock derate costs it 1.1 ps of the 30 ps allowed. On sign-off's
extraction ``make PART=950 correlation`` gives the same path 55.4 ps (R37). The stream inputs keep
104.2 ps (activation) and 99.2 ps (error), and the outputs 80.1 ps (``act_tready``) and 122.7 ps
(``grad_tvalid``). Both outputs' worst paths start at ``u_core_rst.second_stage``, the latest port
register, 41.7 ps after the mean arrival at SS. Sign-off's worst setup path, +47.4 ps, is not in the
array. It is the crossing from ``u_apb_regs.request_select[0]`` into ``answer_value[5]``, which the
constraints bound at one ``core_clk`` period and which carries eight hold buffers for scan mode's hold
checks (R37).

Synthesis at 1.052 ns and the repairs chose SLVT for 4,643 of the 40,775 logic cells (11.39%, R37), where
the cap allows 10,193, against 2,020 of 39,624 in revision 2 (5.10%). The array's cells hold 88% of them.
Their loop cone runs at 17% SLVT and their multiply cone at 21%, more than twice revision 2's shares. The
table counts the logic cells by instance name with ``scripts/vt_by_region.py``, with taps, fill, decap
and macros left out as in the SLVT check. Each array cell's logic is sorted by the registers that its
outputs reach: the accumulator and exponent registers (loop) or the product registers (multiply).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Region
     - SLVT, 950 MHz
     - Share
     - SLVT, revision 2
     - Share
   * - Array cells, loop cone
     - 2,882
     - 17.3%
     - 1,132
     - 7.3%
   * - Array cells, multiply cone
     - 1,206
     - 20.9%
     - 373
     - 6.7%
   * - Array drain multiplexers
     - 87
     - 10.0%
     - 19
     - 2.4%
   * - Feeder
     - 6
     - 0.3%
     - 8
     - 0.3%
   * - Drain (``wge_grad_acc``, ``wge_grad_out``)
     - 52
     - 1.2%
     - 56
     - 1.3%
   * - Input side (``wge_act_in``, ``wge_err_quant``)
     - 12
     - 0.3%
     - 8
     - 0.2%
   * - Control (``wge_tile_ctrl``, ``wge_apb_regs``)
     - 25
     - 3.3%
     - 9
     - 1.2%
   * - Repair buffers outside the modules
     - 229
     - 14.2%
     - 181
     - 10.1%
   * - Logic that repair rebuilt, outside the modules
     - 18
     - 32.7%
     - 175
     - 28.4%
   * - Clock tree buffers
     - 32
     - 4.8%
     - 32
     - 5.8%
   * - Hold and port buffers, top-level and other logic
     - 94
     -
     - 27
     -
   * - All logic cells (cap 25%)
     - 4,643
     - 11.39%
     - 2,020
     - 5.10%

The share does not grow from synthesis to the final layout. Synthesis chose SLVT for 4,113 of 36,019
cells (11.42%), the repair after global placement took the share to 13.48%, mostly by swapping the
array's cells to SLVT, and the spares and port buffers diluted it to 13.16% by the stitching. The repair
after the clock tree resizes cells for slack and area over the whole design and gives SLVT back, to
11.50% in R37. R35's layout, identical up to the stitching, fell to 9.95% there and ended at 9.96%. R37's
clock tree had its latest sink about 10 ps later, so its setup repair started from -69.5 ps at 125
endpoints where R35's started from -49.2 ps at 66, and it left 621 more cells of the array's loop and
multiply cones on SLVT (2,882 against 2,551 and 1,206 against 916). That is the 1.4-point rise from R35
to R37. The record of R31 to R37 gives the share at every stage (section SLVT share by stage).

Hold is checked at FF and does not depend on the period, but the faster cells shorten the minimum paths
too. The part has 1,490 hold buffers (R37), 10 under the hold buffer check's limit of 1,500, against
revision 2's 1,319. The table sorts them by what they feed with ``scripts/hold_buffer_sources.py``, which
takes the hold buffer check's rules for SRAM and scan inputs. The array's own paths, whose SLVT share more
than doubled, took 91 where revision 2's took 2.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Hold buffers feeding
     - 950 MHz
     - Revision 2
   * - Stream input registers, on the pin's path alone
     - 297
     - 268
   * - Stream input registers, where pin and register paths meet
     - 97
     - 269
   * - SRAM inputs
     - 458
     - 298
   * - Scan inputs
     - 95
     - 82
   * - SRAM inputs through logic
     - 123
     - 191
   * - Feeder registers
     - 226
     - 87
   * - Array cells
     - 91
     - 2
   * - APB registers
     - 66
     - 41
   * - Other registers
     - 37
     - 81
   * - All
     - 1,490
     - 1,319

Every stream input has a minimum input delay of 0 from the mean clock arrival of the core registers, so
it may change at that arrival, and the skid registers take most pins straight from their port buffers. At
FF the timer launches the input at the mean arrival taken early, 121.5 ps in the routed reports (R37),
and captures it at the register's own arrival taken late, about 140 ps for a register at the mean of
132.7 ps. With 8 ps of uncertainty and a hold time of about 4 ps, the path from the pin must take about
30 ps, where the pin and its BUFx2 give about 20 ps, and a register clocked d after the mean needs about
d more. Every stream bit that reaches a skid register from its port buffer alone therefore needs a delay
cell, either a hold buffer or a port buffer that repair swapped for an HB2xp67 (104 on the part's stream
inputs and 106 in revision 2, not counted in the table). Of the 210 stream bits in use, the part has one
delay cell on 25 and two or three on 183, and revision 2 one on 60 and two or three on 148. Only the two
``tvalid`` pins, which pass through logic, have none. On sign-off's extraction the stream inputs keep at
least +18.7 ps of hold at FF, from ``act_tvalid`` into ``u_act_in.accept_step[0]``. The part's worst hold
path, +6.9 ps at FF in both modes, is a shift path from ``u_feeder.fetch_act[56]`` into the scan input of
``u_feeder.fetch_act[59]`` (R37).

At FF the port registers are clocked from 11.9 ps before to 26.9 ps after the mean arrival in the part
(R37), and from 14.7 ps before to 7.4 ps after it in revision 2 (R25). The latest of them,
``u_core_rst.second_stage``, launches the stream outputs and captures no stream input. The registers that
capture the stream inputs are clocked from 12.7 to 3.0 ps before the mean arrival on sign-off's
extraction (R37), so the later port registers did not raise the count. Repair still put more hold
buffers on the pins' paths alone than revision 2's repair did, 297 against 268. Release 1.1's repair also
padded the inputs of the main registers behind the skid buffers and of the gradient skid's data
registers, where a pin's path meets a register's (188 and 81 buffers). The part's repair put 97 on the
first and none on the second.

Revision 3
~~~~~~~~~~

Revision 3 (``dammam_wge_rev3``) is the 950 MHz part with every SRAM clock pin gated on its own port's
accesses. Its RTL is revision 2's with ``eco/rev3.patch``, which changes only the three SRAM wrappers and
their instances, and, from release 1.5, ``eco/rev3_crossing.patch``, which clears the register crossing
after an APB reset (Crossing after an APB reset, below). The gates change nothing at the ports. It is
laid out anew at a ``core_clk`` period of 1.052 ns in release 1.1's outline, with the same pins and macro
positions, and ``PART=rev3`` selects it in make, with ``flow/part_rev3.tcl`` on top of the 950 MHz part's
settings.

Clock-pin power
^^^^^^^^^^^^^^^

The kit's Liberty views of the macros charge 1.345 pJ on the rising and on the falling edge at each clock
pin, whatever the enables say, so a pin clocked in every cycle of the workload run draws
2 x 1.345 pJ x 3,570 cycles / 3,756 ns = 2.56 mW. The nine macros have 14 such pins: one on each tile
SRAM and a write and a read clock on each register file. In the 950 MHz part they draw 35.8 mW, and with
the macros' leakage and data pins the Liberty power of the macros is 37.1 mW (R37, ``make PART=950
power-split``). Sign-off adds 2.5 mW for each macro on top (22.5 mW in all).

A gated pin draws 2.56 mW times the share of cycles in which its port is accessed. ``make check-gating``
counts those cycles on the workload run (R43), which lasts 3,570 core cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Pin
     - Pins
     - Accesses
     - Share
     - Ungated, mW
     - Gated, mW
   * - Tile SRAM ``clk`` (``chip_enable``)
     - 4
     - 2,560
     - 71.7%
     - 10.23
     - 7.33
   * - Gradient bank ``wclk`` (``write_enable``)
     - 4
     - 40
     - 1.1%
     - 10.23
     - 0.11
   * - Gradient bank ``rclk`` (``read_enable``)
     - 4
     - 140
     - 3.9%
     - 10.23
     - 0.40
   * - Quantizer register file ``wclk`` and ``rclk``
     - 2
     - 2,560
     - 71.7%
     - 5.11
     - 3.67
   * - All 14 pins
     - 14
     -
     -
     - 35.79
     - 11.51

The gates save 24.3 mW. Each of the 14 clock gates sees ``core_clk`` in every cycle, and the gated wires
are 2.7 to 4.5 um long, 16 um for gradient bank 0, so the gates and their wires add well under 0.1 mW, and
the tree drives 14 gate clock pins in place of 14 macro pins. The predicted workload power is therefore
71.2 - 24.3 = 46.9 mW, 3.1 mW under the goal of 50.0 mW, with the cells and clock tree as in the 950 MHz
part. Most of the saving is the gradient banks' (19.9 mW, 82%), whose ports are idle except while a tile
is drained into them and while the gradients are read out.

These figures are estimates on the kit's abstract macro views, which give the typical corner only and
charge one constant 1.345 pJ on each clock edge whatever the enables, the slew or the macro's size. No
datasheet of a production macro is at hand. A production SRAM normally stops its internal clock when it
is not enabled, so a deselected edge costs it much less than an access, and on silicon the saving from
these gates would be smaller than the model shows. The goal of 50.0 mW needs 21.2 of the 24.3 mW, so it
holds in the model only while a deselected edge costs less than 13% of an access edge. The goal is
therefore met in the kit's model, and says nothing of the silicon.

Gates
^^^^^

Each wrapper gates each clock pin of its macro with the project's clock gate (``wge_clock_gate``, an
ICGx2): the tile SRAM's ``clk`` on ``chip_enable``, each register file's ``wclk`` on ``write_enable`` and
``rclk`` on ``read_enable``. The gate's test enable is ``scan_en``, as for every other gate, so in scan
shift every macro pin sees every edge, as in the 950 MHz part. In capture the gates follow their enables.

Each gate is fixed on the free site nearest its pin before placement (``macro_gates_at_pins``), so that the
gated wire stays short and placement builds the enable's logic around it. The gates of 12 pins stand
2.7 to 4.5 um from their pins. Gradient bank 0's pins face the 4.65 um gap between the bank columns, which
the two halos fill, so its two gates stand west of bank 2, 15.8 and 16.0 um from the pins.

The gate latches its enable while ``core_clk`` is low, so the enable must settle one setup time (about 45
to 60 ps at SS for the slews seen here) before the rising edge at the gate, which comes one gate delay
before the edge at the macro. Every enable is decoded from registers in the cycle before the access
(``wge_tile_ctrl``, ``wge_grad_acc``, ``wge_grad_out``, ``wge_err_quant``), as the macros' own enable
pins already required. The gates' enable checks fall in the ``clock_gating`` group with the other 40
gates, and in the routed layout (R48) none of the 14 is among that group's three worst setup paths, the
last of which keeps 120.3 ps at SS on the flow's extraction. The macros' own enable pins are still driven and timed against the gated clock
(the ``into_*`` groups).

Clock tree
^^^^^^^^^^

The tree builder sees each gate's clock pin instead of the macro pin, and the flow hangs each gate on the
register tree as it hangs the SRAM pins in the 850 MHz parts. The gate adds its delay to the pin's
arrival, so the feed may climb up to three levels of the tree, instead of one
(``clock_sram_feed_levels``). It climbs while the pins come later than the registers' mean by more than
15 ps, the lead at which an early leaf is delayed (``clock_sram_feed_above``), where the other parts stop
at the latest register. In release 1.5's first layout (R57) the latest register stood 55 ps above the
mean on the placement's wires, and feeds held only under it left the routed SRAM pins up to 53 ps after
the mean: 71.3 ps of skew and 1,588 hold buffers, 673 of them at SRAM inputs.

Leaves that the placement's wires put more than 30 ps after their clock's mean are fed from one level
nearer the root, where the paths into their registers keep 60 ps of setup slack
(``clock_late_leaf_lead``). A clock gate is never passed: a late leaf behind a gate moves the gate's
clock input up instead. With the SRAM feeds at the mean, the latest sinks of R61 were a spare flop two
buffers below a row gate and the tile counter, whose gate hangs one buffer below its neighbours.

Both rules read the placement's wires, which put the SRAM pins up to 54 ps later than the routing does and
the registers 10 to 18 ps later, so the outcome moves with small changes of the netlist. The timing ECO
therefore evens out the routed tree once more (``clock_eco_lead``, ``flow/clock_moves.tcl``). On the
extracted wires at SS, an SRAM pin or a leaf whose registers come more than 25 ps ahead of the registers'
mean gets one more buffer in front of its gate or leaf, and a leaf more than 25 ps after the mean, or the
feed of such an SRAM pin, takes its clock from one level nearer the root. The conditions of the two rules
above hold here too: 60 ps of setup slack on the paths that a move shortens, and no lag for registers that
capture from the inputs. The moved nets are routed again, and the hold repair follows on the extracted
wires. In release 1.6's layout (R70) the moves took the skew from 75.4 to 56.8 ps.

Between R35 and R37, two 950 MHz layouts that differed only from the scan stitching on, skew moved by
12 ps, the port-register offset by 17 ps and the hold buffers by 320. Record r31 names the causes: the
east banks' clock pins came late, the reset synchronizer was the latest port register, and the
free-running spare flops widened the tree builder's own skew. Revision 3's tree therefore keeps at least
that much margin on each figure, which the project's clock check measures at SS and FF on the routed
layout:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Limit
     - Target
     - Margin kept for
   * - Skew, late, core registers and SRAM pins
     - 80 ps
     - 65 ps
     - 12 ps moved between two layouts
   * - Port registers from the mean arrival
     - 50 ps
     - 30 ps
     - 17 ps moved
   * - Hold buffers
     - 1,500
     - 1,150
     - 320 moved

``PART=rev3`` makes the project's clock check and hold buffer count hold the layout to these targets
instead of the limits (``CLOCK_SKEW_TARGET``, ``PORT_OFFSET_TARGET``, ``HOLD_BUFFER_LIMIT``).

No cell may drive nothing: cells that the repairs leave without a load are removed after them
(``remove_unloaded``), and ``make PART=rev3 check-unloaded`` holds the final netlist to it.

Crossing after an APB reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An APB reset drops the request at one edge, whatever the core has seen of it. A request that the core's
synchronizer has already sampled is then taken late, and in revisions 1 and 2 its acknowledge can cross
back after ``ACCESS_WAIT`` has seen both acknowledges at 0 and raised the next request, which then
completes on it. Those revisions also return the select and command bits to their reset values, so the
late take reads ``STATUS``. With ``core_clk`` faster than about 1.3 times the frequency of ``apb_clk`` the
late acknowledge is always seen before the wait ends, so the parts at their own clocks never show it.

Revision 3 clears the crossing before the next request. The reset raises a flush level
(``flush_request``), which crosses into the core through its own ``wge_sync`` and comes back three
``core_clk`` edges later through another (``flush_delay``, ``flush_done_sync``). A request rises only while
no flush runs, so the reset that drops it raises the flush at the same APB edge. The two pass through
synchronizers of equal depth, so when the flush returns, the core's request synchronizer has seen the
drop, even if it took the request one edge later than the flush, and any acknowledge or refusal of the
dropped request has already risen. The APB side lowers the flush when it returns and raises no request
until the return has fallen, by which time such a late answer has been seen rising and falling, or was
too short to be seen at all. The select and command bits have no reset and load only while no flush runs,
at least one edge before their request rises, so a late take reads the abandoned access's own bits.

The flush is a four-phase handshake of its own. ``flush_request`` has no reset: a reset raises it only
while ``flush_done_sync`` reads 0 and holds it while it is up, and it falls only on ``flush_done_sync``
out of reset. A return is therefore never taken for a later flush's: a reset that comes while a flush
runs leaves it running, and one that comes while a return is still high raises no flush, which it needs
none of, since no request can have risen. At power-up a four-state
simulation raises the flush during the reset, whose unknown return selects the branch that raises it.

The flush runs in a core reset too, since its registers in the core have no reset. An access that is
waiting for the flush is held in ``ACCESS_WAIT``, so the first core-register access after an APB reset can
take up to about ten ``core_clk`` and five ``apb_clk`` cycles longer than others.
Away from the reset nothing changes. A requester that keeps its access on the bus through the reset has
it taken afterwards as a new access.

Verification
------------

The reference model and the specification came before the RTL. The testbench is written from the
specification, compares every gradient of every readout with the model, and has one run for each of: the
sustained workload, random stalls on all three streams, each reset alone in mid-traffic with an access in
the first cycle after it, non-finite and subnormal errors, rounding ties and saturation, accumulator
overflow and exponent extremes, FP32 saturation, the readout rules and the register map. The workload run
prints ``FIGURE macs_per_cycle`` and ``FIGURE tile_cycles`` and gives the activity for power.

Revision 2's testbench patch checks ``STATUS.SATURATED`` in the existing runs and leaves the workload run
as release 1.1 has it, so both revisions' power comes from the same activity. The arithmetic run adds
conversions and slot sums at the edge of saturation, and a stream that comes close to 2^128 without
reaching it. The register map run searches for the last ``CLEAR`` that leaves the bit set after a tile
that saturates in one drain word, then steps ``CLEAR`` one core cycle at a time round it, so that one
point meets the saturation's cycle. Which point that is can't be seen at the ports, so ``make
clear-cover`` binds a probe into the register block that counts those cycles, and the RTL's assertion
checks the bit there.

The readout run ends with a sweep across the end of the drain: a lone tile is delivered, and ``READOUT`` is
written one core cycle at a time, each access aligned to a core edge, from before the pipeline empties to
well after the engine goes idle. Every point must be refused until the first one that is accepted, and
every later one read out exactly. ``make readout-mutant`` runs it at both periods with seeds 1 and 2, on
revision 2's RTL and on a mutant that holds ``pipeline_busy`` at 0, which every run must catch. Release
1.3 caught that mutant at 1.052 ns only by running the test with seed 2, which the sweep replaced.

Revision 3 runs the same testbench and patch as revision 2, on its RTL and its final netlist, with the
tests that ``eco/rev3_tb.patch`` adds. The gates change nothing at its ports, so the testbench cannot see
a gate that stays open, which only costs power: with the quantizer register file's write gate held open the bench still passes. An enable one
cycle late drops accesses, which the bench sees only where a dropped access changes a result.
``make check-gating`` therefore binds a checker into the three SRAM wrappers that holds each
macro clock pin to exactly the cycles of its port's accesses, on the workload run and a stall run, and
sees it fail on a gate held open and on an enable one cycle late. No proof compares revision 3 with
revision 2, since the macros' clock pins differ: their equality rests on the testbench, while the final
netlist is proved equal to revision 3's own RTL.

Revision 3's run ``test=apb_reset`` ends with a sweep across the register crossing. From an idle engine
whose three core registers read different values, a ``STATUS`` read is followed at once by a ``TILES``
read, and ``apb_rst_n`` falls for two or three cycles at 216 points across that read, at ``core_clk``
5.003 and 20.011 ns against ``apb_clk`` at 5 ns, the points stepped through four phases of the core
clock. After each reset one of three accesses follows: a ``READOUT`` write, which must be accepted and
read out exactly once, a read of ``ACC_CYCLES``, or the read held on the bus through the reset, which
must return its own register's value. ``make check-apb-reset`` runs it on revision 3 and on revision 3's
RTL without the mend, where it must fail. ``make check-crossing-resets`` runs a testbench of the register
block alone that sweeps an APB reset and a short core reset, each of two or three cycles, across a
waiting read at nine ``core_clk`` periods from 1.052 to 20.011 ns: the next access must be refused or
return its own value, and revision 2's block must fail.
