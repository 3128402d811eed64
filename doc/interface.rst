Dammam-WGE interface
====================

Dammam-WGE accumulates weight gradients. You feed it activations and errors as two streams, one step of a
rank-1 update per cycle, and it adds the products of each 256-step tile into one of 32 gradient slots. You
then read all slots out on a third stream. This document gives everything that is seen at the ports and
registers, and the exact arithmetic. The numbers are for ``ARRAY_ROWS`` = 4 unless a table gives both values.

Ports
-----

Every stream and APB signal is sampled and driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Engine clock, 850 MHz
   * - ``core_rst_n``
     - in
     - async
     - Engine reset, active low, synchronized inside the block in both directions. Hold it low for at
       least two ``core_clk`` cycles, with ``core_clk`` running
   * - ``act_tvalid``, ``act_tdata[127:0]``, ``act_tlast``
     - in
     - core
     - Activation stream, one step a beat
   * - ``act_tready``
     - out
     - core
     - Activation stream ready
   * - ``err_tvalid``, ``err_tdata[127:0]``, ``err_tlast``
     - in
     - core
     - Error stream, two steps a beat
   * - ``err_tready``
     - out
     - core
     - Error stream ready
   * - ``grad_tvalid``, ``grad_tdata[127:0]``, ``grad_tlast``
     - out
     - core
     - Gradient stream, four FP32 values a beat
   * - ``grad_tready``
     - in
     - core
     - Gradient stream ready
   * - ``apb_clk``
     - in
     -
     - Register clock, at most 200 MHz, asynchronous to ``core_clk``. The crossings work at any ratio of
       the two clocks, and ``core_clk`` may run slower than 850 MHz
   * - ``apb_rst_n``
     - in
     - async
     - Register reset, active low, synchronized inside the block in both directions. Hold it low for at
       least two ``apb_clk`` cycles, with ``apb_clk`` running
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - apb
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB completer signals
   * - ``test_mode``
     - in
     -
     - 1 in scan test: the reset synchronizers are bypassed. Hold at 0 in use
   * - ``scan_en``
     - in
     -
     - 1 during scan shift: flops shift and clock gates are open. Hold at 0 in use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Eight scan chains. Chain 7 holds the ``apb_clk`` registers alone. ``scan_out`` is 0 in the RTL

The three streams follow AXI4-Stream. A beat is transferred on a rising edge at which ``tvalid`` and
``tready`` are both 1. A source must hold ``tvalid`` and the data of a beat until it is transferred. The
engine never makes a ``tready`` wait for a ``tvalid``, and holds ``grad_tvalid`` and its data until the
beat is taken, except in a core reset.

Number formats
--------------

Activations and quantized errors are block floating point. A value is an 8-bit two's-complement mantissa
``m`` and an 8-bit unsigned exponent ``e``, and stands for ``m x 2^(e - 133)``. The mantissa has six
fraction bits and the exponent the FP32 bias of 127, so ``m = 64, e = 127`` is 1.0.

Errors arrive as BF16: a sign ``s``, an 8-bit exponent ``x`` and a 7-bit fraction ``f``. Exponent 255 is
non-finite (infinity or NaN). Exponent 0 is zero or subnormal, and both are read as zero. Any other value
is ``(-1)^s x (128 + f) x 2^(x - 134)``.

Gradients are FP32. The engine writes only zero and normal numbers. It writes zero as +0.

Activation stream
-----------------

A tile is 256 consecutive beats, steps 0 to 255. The first beat accepted after a core reset starts a tile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[63:0]``
     - Eight mantissas. Column ``c`` is in bits ``8c+7`` to ``8c``
   * - ``[71:64]``
     - Exponent of the step, shared by its eight mantissas
   * - ``[76:72]``
     - Step 0 only: gradient slot of the tile, 0 to 31
   * - ``[77]``
     - Step 0 only: 1 if the tile overwrites the slot, 0 if it adds to it
   * - ``[127:78]``
     - Ignored, as are bits ``[77:72]`` on steps 1 to 255

``act_tlast`` must be 1 on step 255 and 0 elsewhere. The engine counts beats itself. If ``act_tlast``
disagrees with its count on any beat, the beat is used as counted and the sticky bit ``STATUS.ACT_FRAME``
is set.

Error stream
------------

A tile is 128 consecutive beats, two steps a beat. The first beat accepted after a core reset starts a tile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[63:0]``
     - Step ``2k`` of beat ``k``. Row ``r`` is BF16 in bits ``16r+15`` to ``16r``
   * - ``[127:64]``
     - Step ``2k+1``, laid out alike

``err_tlast`` must be 1 on beat 127 and 0 elsewhere. A disagreement sets ``STATUS.ERR_FRAME`` and is
otherwise ignored. With ``ARRAY_ROWS`` = 3 the formats are unchanged and row 3 is ignored, including for
``STATUS.NONFINITE``.

The quantizer writes one step a cycle, so it accepts at most one beat every two cycles. The n-th tile of the
error stream since a core reset is paired with the n-th tile of the activation stream. The streams may run
at different paces. Neither is accepted more than 64 steps ahead of the other. The error stream is
accepted until it is 64 steps ahead, or 68 steps ahead of the end of the last complete 32-step block of
the activation stream if that comes first, because the quantizer frees a block of its buffer only once
the exponents of all its steps have arrived. The activation stream is accepted at least until it is 64
steps ahead of the last complete 32-step block of the error stream, because its exponents wait in a 64-entry
queue until the quantizer writes their block, so it can be held from 32 steps ahead. Where it stops between
these two bounds is free. Beyond them ``tready`` is held low until the other stream catches up. A source
must therefore offer both streams independently, or alternate between them in blocks of at most 32 steps
that keep either stream at most 32 steps ahead of the other (for example 32 activation beats, then 16
error beats). A source that sends a whole tile on one stream before the other
stalls both for good.

Gradient stream
---------------

A readout sends every slot, slot 0 first, and ends with ``grad_tlast`` on its last beat.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``ARRAY_ROWS`` = 4
     - ``ARRAY_ROWS`` = 3
   * - Gradients in a slot (``g = 8r + c``)
     - 32
     - 24
   * - Beats in a slot
     - 8
     - 6
   * - Beats in a readout
     - 256
     - 192

Beat ``b`` of slot ``s`` carries gradients ``g = 4b`` to ``4b+3`` of that slot. Gradient ``4b+i`` is in bits
``32i+31`` to ``32i``. Row ``r`` of a slot is error row ``r`` and column ``c`` is activation column ``c``.

Arithmetic
----------

The engine is exact to this section, bit for bit.

Quantizer
~~~~~~~~~

The quantizer works on blocks of 32 consecutive steps of one row: steps ``32j`` to ``32j+31`` of row ``r``
form block ``j`` of that row, and every row of a tile has eight blocks.

1. If any value of the block is non-finite, all 32 mantissas are 0, the block exponent is 0, and
   ``STATUS.NONFINITE`` is set.
2. Otherwise the block exponent ``E`` is the largest exponent ``x`` of a normal value in the block, or 0
   if the block has no normal value.
3. A zero or subnormal value gets mantissa 0.
4. A normal value with significand ``S = 128 + f`` is shifted right by ``d = E - x + 1`` places (1 to 254).
   The result is rounded to nearest, ties to even: with ``q = floor(S / 2^d)`` and remainder
   ``R = S - q x 2^d``, ``q`` is incremented if ``R > 2^(d-1)``, or if ``R = 2^(d-1)`` and ``q`` is odd.
   A shift of 9 or more gives 0.
5. ``q`` is limited to 127. Only ``S = 255`` at ``x = E`` reaches 128. The mantissa is ``q``, or ``-q`` if
   ``s`` is 1.

For example a block whose largest value is 1.0 (``x = 127, f = 0``) gets ``E = 127``, and 1.0 becomes 64.
A value of 1.9921875 at the block exponent (``S = 255``) saturates to 127, and ``S = 253`` ties and rounds
to 126.

Products
~~~~~~~~

At step ``t`` cell ``(r, c)`` multiplies activation mantissa ``a`` of column ``c`` by error mantissa ``m``
of row ``r`` into the 16-bit product ``p = a x m``. Its exponent is ``P_e = e + E``, where ``e`` is the
step's activation exponent and ``E`` is the block exponent of row ``r`` for block ``t / 32``, except that a
zero product gets ``P_e = 0``. The product enters the accumulator at its top as ``P = 256 x p``, with eight
guard bits below it.

Accumulator
~~~~~~~~~~~

Each cell holds a 24-bit two's-complement accumulator ``A`` and a 10-bit exponent ``X``. It stands for
``A x 2^(X - 274)``.

- Step 0 of a tile loads ``A = P`` and ``X = P_e``.
- Every other step aligns the operand with the smaller exponent to the other. With ``D = P_e - X``:
  if ``D >= 0``, ``A`` is shifted right arithmetically by ``D`` places and ``X`` becomes ``P_e``;
  otherwise ``P`` is shifted right arithmetically by ``-D`` places. Bits shifted out are dropped, so the
  shift rounds towards minus infinity, and a shift of 24 or more leaves 0 or -1.
- The aligned operands are added into a 25-bit sum. If the sum lies outside -2^23 to 2^23 - 1, it is
  shifted right arithmetically by one place and ``X`` is incremented. The low 24 bits become ``A``.

Because a zero product has the smallest exponent, it never shifts the accumulator. ``X`` never exceeds 519,
so it never wraps within a tile.

FP32 conversion
~~~~~~~~~~~~~~~

At the end of a tile each accumulator is converted to FP32. ``A = 0`` gives +0. Otherwise, with ``n`` the
position of the top bit of ``|A|`` (0 to 23), the biased FP32 exponent is ``n + X - 147``.

- An exponent of 0 or less gives +0.
- An exponent of 255 or more gives the largest finite value with the sign of ``A``
  (``0x7F7FFFFF`` or ``0xFF7FFFFF``).
- Otherwise the conversion is exact, because ``|A|`` is at most 2^23 and so has at most 23 significant
  bits. The lowest mantissa bit of an exact conversion is therefore 0, while both saturated values have
  it set.

Slot update
~~~~~~~~~~~

For each gradient of the tile's slot, a tile that overwrites stores the converted value ``C``. A tile that
adds stores ``G + C``, where ``G`` is the gradient held in the slot:

1. A subnormal ``G`` is read as +0.
2. The exact sum is rounded to 24 significant bits, to nearest with ties to even.
3. A rounded magnitude of 2^128 or more gives the largest finite value with the sign of the sum.
4. A rounded magnitude below 2^-126, and an exact sum of zero, give +0.

The gradient banks are not cleared by any reset. A slot holds undefined values from power-up until a tile
overwrites it, and a ``G`` that is infinite or NaN gives an undefined result.

Tiles and slots
---------------

Two tile sets are used in turn. While the array computes one, the input side fills the other. A tile waits
in its set until both streams have delivered it, and is then computed when the array is free and no readout
is running. In steady state a tile takes 272 cycles (268 with ``ARRAY_ROWS`` = 3): 256 accumulate cycles
and a drain of ``4 x ARRAY_ROWS`` cycles that adds the accumulators into the slot. Once started, a tile
is accumulated in 256 consecutive cycles. Its step 0 is accumulated at most 45 cycles after the tile
counts as waiting (Readout), 6 cycles after the beat with ``grad_tlast`` of a readout that held it, or
272 cycles (268 with ``ARRAY_ROWS`` = 3) after the previous tile's step 0, whichever is latest, and its
slot update ends 24 cycles (20) after its step 255 is accumulated.

Any tile may name any slot. Tiles update their slots in the order in which they arrived, and the update of
one tile ends before that of the next begins, so several tiles in flight may name the same slot. The header
of a tile (slot and overwrite bit) is taken from its first activation beat and kept until its slot update
ends. The engine keeps up to three headers, of the filling, the full and the draining tile, which is as many
as can be live, so the header queue never stalls a stream.

Readout
-------

A readout is started by ``COMMAND.READOUT``. The command is accepted only if the engine is idle when the
core takes it: no tile waits complete in a set, none is computing or draining, no slot update is pending,
and no readout is running. A tile that is still filling does not count. A tile counts as waiting from the
edge after the later of its last activation beat and its last error beat is transferred, although its last
32 steps are then still in the quantizer. A tile whose last beat is transferred at the edge at which the
core takes the command does not count, and is computed after the readout. A command that is not accepted
is refused with ``apb_pslverr``, and nothing else happens.

While a readout runs, both input streams are accepted and the sets may fill, but the array starts no tile
until the beat with ``grad_tlast`` has been transferred. A readout therefore always returns every slot as
left by the last tile before it. ``grad_tready`` may stall the stream at any beat.

Registers
---------

The registers are on APB at offsets from the block's base. Accesses are 32 bits wide, and an address that
is not a multiple of 4 is refused.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5747_0204
     - Bits 31 to 16 0x5747, bits 15 to 8 the version (2), bits 7 to 0 ``ARRAY_ROWS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Bit 0 ``ENABLE``: 1 lets both input streams be accepted. Other bits read 0
   * - 0x008
     - ``STATUS``
     - RO, core
     - 0x0000_0008
     - Bit 0 ``NONFINITE``, bit 1 ``ACT_FRAME``, bit 2 ``ERR_FRAME`` (sticky), bit 3 ``IDLE``,
       bit 4 ``READOUT`` (a readout is running), bit 5 ``SATURATED`` (sticky). Other bits read 0
   * - 0x00C
     - ``COMMAND``
     - WO, core
     -
     - Bit 0 ``READOUT``, bit 1 ``CLEAR`` (clears the sticky bits). Reads return 0
   * - 0x010
     - ``TILES``
     - RO, core
     - 0
     - Tiles whose slot update has ended since the core reset, modulo 2^32
   * - 0x014
     - ``ACC_CYCLES``
     - RO, core
     - 0
     - Accumulate cycles since the core reset, modulo 2^32

``STATUS.SATURATED`` is set when a drain lane's FP32 conversion of an accumulator saturates (an exponent
of 255 or more, FP32 conversion), whether the tile adds or overwrites, or when a slot sum saturates
(Slot update, rule 3). It is set a few cycles after the lane converts or adds the value, and always by the time
``TILES`` counts the tile. Software uses it to scale its loss down. Each of the other sticky bits is set
by the time ``TILES`` counts the tile whose value or beat caused it.

``ACC_CYCLES`` counts every ``core_clk`` cycle from the cycle in which a tile's step 0 is accumulated to
the cycle in which its step 255 is, both included. It grows by exactly 256 for each tile.

Access rules:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - Read of ``ID``, ``CONTROL`` or ``COMMAND``
     - Completes in the first access cycle
   * - Write of ``CONTROL``
     - Completes in the first access cycle. Bit 0 is written only if ``apb_pstrb[0]`` is 1
   * - Read of ``STATUS``, ``TILES`` or ``ACC_CYCLES``
     - ``apb_pready`` is low until the core has answered, at most six cycles of each clock after its setup
       phase begins, away from resets, with one more cycle of a clock for each synchronizer into its domain
       that takes its input an edge late. The value is that of the cycle in which the core took the
       request, whole
   * - Write of ``COMMAND`` with ``apb_pstrb[0]`` = 1 and bit 0 or 1 set
     - ``apb_pready`` is low until the core has taken the command, at most six cycles of each clock after
       its setup phase begins, away from resets, with one more cycle of a clock for each synchronizer into
       its domain that takes its input an edge late. ``apb_pslverr`` is 1 if ``READOUT`` was refused.
       ``CLEAR`` is carried out in either case, and a sticky bit set in the same cycle stays set
   * - Any other write of ``COMMAND``
     - Completes in the first access cycle and does nothing
   * - Write of ``ID``, ``STATUS``, ``TILES`` or ``ACC_CYCLES``
     - Refused in the first access cycle
   * - Unmapped or unaligned offset
     - Refused in the first access cycle, ``apb_prdata`` 0

Refused means that the access completes with ``apb_pslverr`` = 1 and changes nothing. ``apb_prdata`` is
valid only in the cycle in which ``apb_pready`` completes a read without error, and is 0 otherwise, except
that a read which the requester abandons at an APB reset can leave its value there, with ``apb_pready``
high, until the block sees the reset.

Revisions
~~~~~~~~~

Three revisions of the engine exist. Software tells revisions 1 and 2 apart by the version field of
``ID``. Revision 3 gates the SRAM macros' clocks inside the block and reads revision 2's ``ID``. In
release 1.6 it also holds the first core-register access after an APB reset until the core has seen the
abandoned request fall, however closely the resets follow each other (section Clocks and resets).
Revisions 1 and 2, and revision 3 in release 1.4, do not. When ``core_clk`` runs slower than about 1.3
times the frequency of ``apb_clk`` (about 270 MHz and below against 200 MHz), which none of the parts' own
clocks does, the core can then answer the abandoned request late, and that answer completes the next
core-register access: a read returns the value of another register, or a ``READOUT`` write ends without
``apb_pslverr`` and no readout runs. Revision 3 in release 1.5 holds the access after a single APB reset,
but not after three that follow each other within about 20 ``apb_clk`` cycles, and then fails in the same
way with ``core_clk`` at about the frequency of ``apb_clk`` or slower.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 22 28

   * - Revision
     - Releases
     - ``ID``
     - ``STATUS`` bit 5
     - First core-register access after an APB reset
   * - 1
     - 1.0 and 1.1
     - 0x5747_0104
     - Reads 0
     - May complete on a late answer
   * - 2
     - 1.2, 1.2.1 and 1.3
     - 0x5747_0204
     - ``SATURATED``
     - May complete on a late answer
   * - 3
     - 1.4
     - 0x5747_0204
     - ``SATURATED``
     - May complete on a late answer
   * - 3
     - 1.5
     - 0x5747_0204
     - ``SATURATED``
     - Waits after a single reset, and may complete on a late answer after resets in quick succession
   * - 3
     - 1.6
     - 0x5747_0204
     - ``SATURATED``
     - Waits until the crossing is clear

Everything else, ports and timing included, is the same in all three. This document describes revision 3
as released in 1.6, and so revision 2 in all but the APB reset.

Clocks and resets
-----------------

Commands and reads cross from ``apb_clk`` to ``core_clk`` as a four-phase request and acknowledge, and the
core acts on the rise of its synchronized request. ``CONTROL.ENABLE`` crosses as a synchronized level.
``act_tready`` and ``err_tready`` follow the new value after the third ``core_clk`` edge after the write
completes, or the fourth if the synchronizer takes it an edge late.

The two resets are independent. Either may be asserted at any time, alone or with the other. Each port
reset is resampled by two registers on its own clock, falling and rising alike, so every output changes
only after a rising edge of its clock. A reset that is held low for two cycles is always seen. A shorter
pulse may be missed.

A core reset alone:

- lowers ``act_tready``, ``err_tready`` and ``grad_tvalid`` after the second ``core_clk`` edge after
  ``core_rst_n`` falls (the third, if the fall comes too close to the first edge to be resampled there),
  and resets the engine at the next edge. A beat transferred at the edges before that is discarded with its
  tile. The three signals stay low until the third ``core_clk`` edge after ``core_rst_n`` rises (the fourth,
  as above). With ``CONTROL.ENABLE`` at 1, ``act_tready`` and ``err_tready`` rise after that edge, so the
  first beat can be transferred at the fourth;
- discards every tile that has not finished its slot update, with its header. A slot update that is cut
  short leaves part of its slot updated. The next beat accepted on each input stream starts a tile;
- ends a running readout without ``grad_tlast``. No readout starts again without a new command;
- clears ``STATUS`` and the counters, and leaves ``CONTROL`` and the gradient banks as they are;
- makes every access to a core register, new or already waiting, end with ``apb_pslverr``, unless the core
  answered it before the reset or, after a reset too short for the APB side to see, after it. An access
  ends at most five ``core_clk`` cycles and six ``apb_clk`` cycles after ``core_rst_n`` falls, with one
  more cycle of a clock for each synchronizer into its domain that takes its input an edge late. The first
  core-register access after an APB reset can instead end as late as it would without the core reset. A
  new access is refused by the APB side once that has seen the reset, and the core refuses every request
  that it sees while in reset, so a command that ends with ``apb_pslverr`` has not been carried out, or is
  a readout that the reset ended. The engine leaves reset at the second ``core_clk`` edge after
  ``core_rst_n`` rises (the third, as above). An access whose setup phase begins before the second
  ``apb_clk`` edge after that, or one edge later if the synchronizer takes its input an edge late, either
  is refused or completes normally with a correct value, and a later one completes normally. None hangs;
- refuses a request that is still high when the engine leaves reset, and that the core had not answered
  before it. A reset too short for the APB side to see therefore ends a waiting access either normally,
  with a value taken before or after the reset, or with ``apb_pslverr``.

An APB reset alone:

- holds ``apb_pready`` low from the second ``apb_clk`` edge after ``apb_rst_n`` falls (or the third, as
  above) until two ``apb_clk`` edges after it rises, so an access that starts in that time waits and then
  completes normally. A requester that is not reset with the block may keep its access on the bus
  through the reset, and the access then completes after the reset as one that starts in that time. An
  access can still complete at the edges before the reset is seen;
- sets ``CONTROL`` to its reset value, so both streams are enabled;
- abandons a waiting access. A command whose request had been raised may or may not be carried out, and
  its outcome is not reported. A readout that the core had taken runs to its end. No command is carried
  out that was not written before the reset;
- makes a core-register access that starts after the reset wait until the core has seen the abandoned
  request fall, so that no late answer to it can complete the access. The access then completes with its
  own value or outcome, at any ratio of the clocks and however closely resets of either domain follow
  each other;
- leaves the core running, with its tiles, status and counters.

Throughput
----------

Two figures state the throughput, and the sustained-workload test measures them with both input streams
always valid and ``grad_tready`` always 1.

- ``tile_cycles`` is the number of ``core_clk`` cycles between the transfers of the first activation beats
  of tiles n and n + 1, for every n from 3 on, where tile 1 is the first of the run. It must be at most
  ``256 + 4 x ARRAY_ROWS`` (272).
- ``macs_per_cycle`` is ``8 x ARRAY_ROWS`` times the number of steps of the tiles whose gradients the test
  has read out and found exact, divided by the growth of ``ACC_CYCLES`` over the same tiles. It must be
  ``8 x ARRAY_ROWS`` (32).
