R68 to R74: release 1.6
=======================

Release 1.6 mends revision 3's register crossing after APB resets in quick succession and lays revision 3
out anew. Release 1.1, revision 2 and the 950 MHz part are unchanged, and their layouts rebuild to the
checksums of their records. R68 and R69 were trials on the way, R70 is revision 3's final layout with the
project's own checks, and R71 its whole sign-off, which wrote revision 3's rows of ``runs/signoff.csv``.
The release runs are R72, ``make signoff`` on a fresh clone of the release commit with an empty build
folder, and R73, ``signoff run signoff/dammam_wge_rev3.toml --release`` on R72's build.

The release commit is 456649a, which holds every document of the release and the record of R68 to R71.
The release runs, the checksums and the excerpts came after it.
R74, a simulation probe after the release, corrected one sentence of the specification.

The fault
---------

Release 1.5's revision 3 raised the flush at every APB reset and ended it on any return. A second reset
that fell while the first flush's return was still high raised the flush again, and that return ended it
at the first edge after the reset. The core saw the two flushes as one fall and one short pulse, so the
return fell and rose again, and ``crossing_busy`` read 0 for a few ``apb_clk`` cycles between. An access
raised its request in that gap, a third reset dropped it while the second return was high, and that
return ended the third flush too. When it fell, the next access raised its request, and the core's late
acknowledge of the dropped one completed it. The new burst sweep of ``test=apb_reset`` shows it on
release 1.5's crossing (``make check-apb-reset``)::

    apb_reset_crossing: first mend bursts: fails as expected with 5 burst errors, the first: error:
      core_clk 7.001 ns, APB resets 13 and 7 apb_clk cycles apart, phase 0.700 ns, TILES read after the
      second and READOUT after the third: the READOUT after the third reset completed with pslverr 0,
      but no gradient beat followed in 64 core cycles

The bench stops after five errors. Counted without that stop, 8 of the 324 trials fail, 2 at 7.001 ns and
6 at 10.007 ns, the others with another register's value. The crossing sweep of release 1.5 passes on
that RTL, and the other eleven runs passed on it in release 1.5's sign-off (R67).

The mend
--------

The flush is now a four-phase handshake of its own (``eco/rev3_crossing.patch``, 8ab8b65).
``flush_request`` has no reset. A reset raises it only while ``flush_done_sync`` reads 0 and keeps it up
while it is up, and out of reset it falls only when ``flush_done_sync`` reads 1. A request rises only while
no flush runs, so the reset that drops one raises the flush at the same edge, as before, and the
synchronizer argument of release 1.5 holds for every flush. A reset that comes while a flush runs needs no
flush of its own, since no request can have risen. Release 1.5's crossing patch is kept as
``tests/crossing/first_mend.patch``, the bad input of both crossing checks. The mend adds no register.

The register block's own testbench (``make check-crossing-resets``) gains two sweeps at the same nine
``core_clk`` periods, with reads back to back: three APB resets of two cycles in quick succession, and APB
resets mixed with short core resets. Revision 3's block passes every point of the three sweeps, revision
2's fails all three, and release 1.5's block fails the two new ones:

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Sweep
     - Points
     - Revision 3: wrong, refused, hangs
     - Release 1.5: wrong
     - Revision 2: wrong
   * - One APB reset across a waiting read
     - 193,772
     - 0, 60,109, 0
     - 0
     - 85
   * - Three APB resets in quick succession
     - 16,648
     - 0, 0, 0
     - 14 (2 at 5.0, 4 at 7.0, 8 at 10.0 ns)
     - 1,895
   * - APB and core resets mixed
     - 48,818
     - 0, 42,627, 0
     - 36 (16 at 5.0, 9 at 7.0, 11 at 10.0 ns)
     - 5,515

Refusals are those of accesses that start while the APB side still sees the core in reset, which the
specification allows. The same testbench measures how much longer the first read after the last APB reset
takes than the longest read with no reset near it. At every period the extra time stays within ten
``core_clk`` and five ``apb_clk`` cycles taken together, as the documents say:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``core_clk``
     - Extra time
     - In ``apb_clk`` and ``core_clk`` cycles
     - Ten ``core_clk`` and five ``apb_clk`` cycles
   * - 1.052 ns
     - 30 ns
     - 6.0 and 28.5
     - 35.5 ns
   * - 5.000 ns
     - 55 ns
     - 11.0 and 11.0
     - 75 ns
   * - 7.000 ns
     - 60 ns
     - 12.0 and 8.6
     - 95 ns
   * - 10.000 ns
     - 80 ns
     - 16.0 and 8.0
     - 125 ns
   * - 20.011 ns
     - 145 ns
     - 29.0 and 7.2
     - 225 ns

The figures come in 5 ns steps, the bench's sampling of the read's end.

The testbench's burst sweep runs in ``test=apb_reset`` after its crossing sweep, and alone as
``test=apb_reset_bursts``: 324 trials at ``core_clk`` 7.001 and 10.007 ns, a core-register read or
``CLEAR`` after the second reset and a read of another register or a ``READOUT`` after the third. The
run's watchdog rises to 400 us, since the run now lasts about 260 us of simulated time. Sign-off's limit of
12 bench runs leaves no room for a separate entry in the design file.

The layout
----------

Revision 3 was laid out anew from synthesis. Slack is the flow's, on its own extraction, at SS for setup
and FF for hold. Skew is the project's clock check at SS with the late derate, against the target of 65 ps;
the hold buffer target is 1,150.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 11 11

   * - Run
     - Change
     - Setup
     - Hold
     - Skew
     - Buffers
     - SRAM pins
   * - R68
     - The handshake, settings of release 1.5
     - +30.3
     - +6.2
     - 75.4
     - 910
     - 198 to 242
   * - R69
     - SRAM feeds bounded at the mean + 45 ps
     - +36.3
     - +3.0
     - 73.5
     - 978
     - 233 to 265
   * - R70
     - R68 and the routed clock moves, lead 25 ps
     - +23.0
     - +6.4
     - 56.8
     - 1,085
     - 212 to 242

R68's registers spanned 206.8 to 263.8 ps around a mean of 231.5 ps, and the SRAM clock pins of the quant
register file and of the first activation and error tiles stood at 198.0 to 204.5 ps. Their feeds had
climbed three levels on the placement's wires, which read them at 252 to 257 ps, 50 to 55 ps later than
the routing, against 10 to 18 ps for the registers. The late end was row 3's gated branch, whose leaves
hang a buffer deeper than row 2's. R69 stopped the climbs earlier, which moved the SRAM pins past the mean
and the registers with them, and was dropped, since the placement's estimate can't place the pins to a few
ps. R70 keeps release 1.5's settings and moves the routed tree in the timing ECO (``flow/clock_moves.tcl``,
f544e53)::

    clock moves: core_clk registers at 206.8 to 263.8 ps, mean 231.5 ps, bounds 206.5 and 256.5 ps
    clock moves: clkbuf_leaf_2_u_mac_array__1100_ late at 263.6 ps, kept for its capture slack of 51.0 ps
    clock moves: u_quant_rf.u_macro/wclk early at 198.0 ps, its gate delayed by a buffer
    clock moves: 11 planned
    eco: setup 23.0 ps, hold -3.3 ps, setup 0 hold 1 slew 0 capacitance 0 fanout 0
    eco: setup 23.0 ps, hold 6.4 ps, setup 0 hold 0 slew 0 capacitance 0 fanout 0

Seven late leaves of rows 0 and 3 took their clock from one level up, and the gates of four early SRAM
pins got a buffer each. The hold repair after the moves added the buffers at the SRAM inputs that the later
pins need (228 against R64's 117).

R70's own checks all pass: insertion 281.9 ps late at SS, skew 56.8 ps (52.6 ps nominal) at SS and
51.1 ps at FF, loop skew 2.2 ps, port registers within 14.8 ps of the mean at SS and 17.4 ps at FF, 1,085
hold buffers (228 at SRAM inputs, 87 at scan inputs, 289 on the stream inputs alone), SLVT on 8.44% of
40,716 logic cells, utilization 54.29% at the start and 59.71% at the end, no cell that drives nothing,
all 502 pins equal to revision 2's, both crossing checks, the final equivalence proof (``equivalence:
PASS``) and the four-state reset simulation on the RTL and the final netlist. The global router ended with
an overflow of 3 tracks and the router with no violation. Release 1.1's layout, revision 2's and the 950
MHz part's, rebuilt with the changed ECO script, whose moves need a part's lead, passed
``check-release-1.1`` and ``check-release-1.3``.

The sign-off
------------

R71 is ``signoff run signoff/dammam_wge_rev3.toml --record`` on R70: SIGNOFF PASS, 30 checks passed,
the record not compared because it was written, in 38 min 36 s at 8 jobs. Its own worst paths are in
``runs/signoff_paths/r71_dammam_wge_rev3.txt``::

    func  SS  setup  accumulate_loop     +46.0 ps
    func  SS  setup  core_clk            +33.7 ps
    func  SS  setup  path delay          +49.1 ps
    func  SS  hold   core_clk            +20.2 ps
    func  FF  hold   core_clk             +4.5 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (R64, R65)
     - Release 1.6 (R70, R71)
   * - Setup, func SS
     - +36.7 ps
     - +33.7 ps, cell (3,5)'s ``first`` into its ``accumulator[22]``
   * - Accumulate loop
     - +37.1 ps
     - +46.0 ps
   * - Hold, FF and SS
     - +10.6 ps, +27.0 ps
     - +4.5 ps, +20.2 ps
   * - Scan setup, SS
     - +2,869 ps
     - +2,806 ps
   * - Skew, port offset (own check, SS)
     - 62.5 ps, 15.4 ps
     - 56.8 ps, 14.8 ps
   * - Hold buffers
     - 865
     - 1,085
   * - SLVT share
     - 5.96%
     - 8.44%
   * - Synthesized cells, placed logic cells
     - 36,041, 40,488
     - 36,560, 40,716
   * - Workload power, TT
     - 46.61 mW
     - 46.66 mW
   * - Static drop, three points per strap
     - 1.06%, 1.07%
     - 1.06%, 1.07%
   * - Static drop, strap ends
     - 1.82%, 1.81%
     - 1.82%, 1.82%
   * - Scan-mode skew the crossings allow
     - 52.2 ps late, 121.5 ps early
     - 59.6 ps late, 118.8 ps early
   * - Compare points of sign-off's ``rtl`` check on random cycles
     - 398 of 18,278
     - 385 of 18,278
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 100% of 570 lines and 242 branches
     - 29 of 30, 17 of 20; 100% of 575 lines and 245 branches

The worst hold path at FF runs between two of row 3's product registers, launched from a leaf that R70
fed one level up and captured at the leaf that it kept late for its capture slack. The four mutant survivors are those of release 1.5 (28, 96, 106 and
108). The workload run lasts 3,761.4 ns, as in release 1.5.

R70's other checks on the same build passed too: the gating check (a gate held open and an enable one
cycle late both caught), the CLEAR cover at 1.052 ns (the last ``CLEAR`` start that leaves ``SATURATED``
set is 291 cycles after the last beat, and the mutant in which ``CLEAR`` wins dies on the assertion),
the Liberty views in a parent, the abstract's pin access, the scan-mode skew, which ``views_rev3/`` now
holds, and the static drop with the supplies fed at the strap ends alone (1.82% on ``VDD`` and on
``VSS``).

The release runs
----------------

R72 is ``make signoff`` on a fresh clone of 456649a with an empty build folder, in 51 min 43 s, all three
lanes passing::

    SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels
    check-release-1.1: PASS
    check_record: PASS, 16 files match runs/release-1.2.sha256
    SIGNOFF PASS dammam_wge_950: 31 passed; not applicable: frozen, antenna, levels
    check_record: PASS, 20 files match runs/release-1.3.sha256
    SIGNOFF PASS dammam_wge_rev3: 31 passed; not applicable: frozen, antenna, levels
    apb_reset_crossing: PASS, 216 crossing points and 324 burst trials pass on build/rev3/src, ...
    crossing_resets: PASS, 193772, 16648 and 48818 points pass on build/rev3/src, ...
    equivalence: PASS
    check-scan-skew-view: PASS, views_rev3/scan_skew.txt equals build/scan_skew_rev3/summary.txt
    signoff-part: PART=rev3 PASS

Every lane's own checks, CLEAR cover, Liberty, pin access and pin checks passed, the readout sweep
killed its mutant in 4 of 4 runs, and the strap-end drop was 1.82% on both supplies for revision 3,
2.21% for the 950 MHz part and 2.05% for release 1.1 and revision 2. Revision 3's sign-off compared its
figures with R71's record and passed. Its 20 hand-off files are in ``runs/release-1.6.sha256``, and the
views, path reports and spare lists among them equal the bytes of R70 that ``views_rev3/`` holds, as does
the scan-mode skew. Sign-off's own worst paths of the four configurations are in ``runs/signoff_paths/r72_*.txt``:
revision 3's equal R71's, and the other three equal R66's. An earlier ``make signoff`` on the same commit
also passed every lane, but its build folder was lost with the machine before its checksums were taken,
so R72 repeats it.

R73 is ``signoff run signoff/dammam_wge_rev3.toml --release`` on R72's build: SIGNOFF PASS, 31 passed,
in 21 min 35 s. CI (``.ci/run`` with an empty HOME on a fresh clone of 456649a) passed in 25 min 9 s,
beside the earlier ``make signoff``.

After the release
-----------------

*Dammam-WGE interface*, section Clocks and resets, gave for a core reset alone that an access ends at most
five ``core_clk`` cycles and six ``apb_clk`` cycles after ``core_rst_n`` falls, with one more cycle of a
clock for each synchronizer that takes its input an edge late. That is false of the first core-register
access after an APB reset when a short core reset follows the APB reset. The access waits for the
crossing's flush, whose registers have no reset, and the APB side ends a waiting access at once only when
it sees the core in reset. A core reset of two or three ``core_clk`` cycles, once resampled, can lie
between two ``apb_clk`` edges, so the APB side never sees it and the access completes as it would have
without the core reset, with a correct value. The access cannot end within the core reset's figure unless
the APB side sees that reset, so the design stays as it is, and the specification now adds that this
access can instead end as late as it would without the core reset.

R74 is the probe that shows it, ``runs/r74-core-reset-probe.sv`` on revision 3's RTL of release 1.6 (built
by ``make rev3-sources`` at a0ecd64, whose sources equal 456649a's), at ``core_clk`` 1.052 ns and
``apb_clk`` 5 ns with the engine idle. The requester is reset with the block: a ``STATUS`` read waits for
the core, ``apb_rst_n`` is low at two ``apb_clk`` edges and the requester drops the read, the setup phase
of a ``TILES`` read is sampled at the second edge after the reset rises (edge 4), and ``core_rst_n`` falls
after edge 4. It swept 20 ``core_clk`` phases (0 to 0.999 ns in steps of 0.0526 ns), 20 falls after edge 4
(0.17 ns, and 0.25 to 4.75 ns in steps of 0.25 ns) and core resets of 2.104 and 3.156 ns, 800 points, and
ran each phase once without the core reset:

- 424 points end with ``apb_pslverr``, 16.25 to 20.25 ns after ``core_rst_n`` falls, within the figure
  (35.3 ns, or 41.3 ns with an edge late in each synchronizer);
- 376 points complete normally with ``apb_prdata`` 0, which is ``TILES`` after the core reset, 45.25 to
  59.83 ns after ``core_rst_n`` falls, each at the same ``apb_clk`` edge (14, 15 or 16, by phase) as the
  read without the core reset. With the fall 0.17 ns after edge 4 and a core reset of two ``core_clk``
  cycles, the read ends at edge 14, 49.83 ns after the fall, at 10 of the 20 phases.

``ARRAY_ROWS`` 3 gave the same 800 lines as 4. No access hung, and none returned the dropped ``STATUS`` read's
answer, which reads 0x0000_0008 with the engine idle.
The probe covers this pair of clocks and one APB reset before the core reset. It is a probe and not a
committed test: no check of the project measures when an access ends after a core reset that follows an
APB reset.

What failed or went unchecked
-----------------------------

R68's layout missed the skew target and R69's settings were dropped. The wait that the integration notes
give for the older parts, and for release 1.5's revision 3, after each APB reset is reasoned, and no
committed test checks it. The register block's own testbench drives the block's synchronized resets
directly and leaves the top level's reset synchronizers out, and its latency figures come in 5 ns steps.
The burst sweep of the testbench covers APB resets alone; resets of both domains in quick succession are
swept only in the register block's own testbench. A requester that lets go of ``apb_psel`` as
``apb_rst_n`` falls finds the answer of its abandoned read on ``apb_prdata`` until the block sees the reset
(review row R79); no committed test covers it. Not checked, as in every release: current density, dynamic
drop, antennas, crosstalk, DRC beyond 39 of 192 windows, LVS with devices, and the SRAM macros' own views.
