R56 to R67: release 1.5
=======================

Release 1.5 mends revision 3's register crossing after an APB reset and lays revision 3 out anew. Release
1.1, revision 2 and the 950 MHz part are unchanged, and their layouts rebuild to the checksums of their
records. R56 to R63 were trials on the way, R64 is revision 3's final layout with the project's own
checks, and R65 its whole sign-off, which wrote revision 3's rows of ``runs/signoff.csv``. The release
runs are R66, ``make signoff`` on a fresh clone of the release commit with an empty build folder, and
R67, ``signoff run signoff/dammam_wge_rev3.toml --release`` on R66's build.

The release commit is 5163d1a. It holds every document of the release and the record of R56 to R65.
Only R66 and R67 in this record and in the run table, sign-off's own worst paths of R66
(``runs/signoff_paths/r66_*.txt``), revision 3's hand-off checksums (``runs/release-1.5.sha256``) and the
README's sentence that names the commit came after it.

The fault
---------

An APB reset dropped the request and returned its select and command bits to ``STATUS`` at one edge,
while the core's synchronizer could already hold the request. With ``core_clk`` slower than about 1.3
times the frequency of ``apb_clk``, the core took it late and its acknowledge arrived after
``ACCESS_WAIT`` had seen both acknowledges at 0 and raised the next request, which completed on it. The
new sweep of ``test=apb_reset`` shows it on revision 3's RTL without the mend (``make check-apb-reset``)::

    apb_reset_crossing: unmended: fails as expected with 5 crossing errors, the first: error: core_clk
      5.003 ns, APB reset of 2 cycles 12.500 ns into the TILES read held through it: it returned
      0000000a, pslverr 0, expected 00000006

The bench stops after five errors. Counted without that stop, 8 of the 216 points fail: 2 at 5.003 ns
with resets of two cycles, and 3 at 20.011 ns with each length, among them a ``READOUT`` written after the
reset that completed with ``apb_pslverr`` 0 and started no readout. The other eleven runs pass on that
RTL, so only the new sweep catches the fault.

The mend
--------

R56 kept a raised request through the APB reset until the core answered it. It passed the sweep and its
layout every own check (skew 61.6 ps, 961 hold buffers), and its sign-off failed only on the record of
excepted endpoints (12,282 against 12,278), which a changed RTL moves. The request had to be dropped at
once while the APB side saw the core in reset, because nothing else gave it a known value at power-up in
a four-state simulation. A trial testbench of the register block then showed a core reset that ends as
the APB reset begins letting the core take the dropped request after leaving reset, and its answer
complete the next read: 32 of 1,152 points at ``core_clk`` 5.0 ns. The same overlap fails revision 2's
block (review row R78).

The mend that stands (``eco/rev3_crossing.patch``) drops the request at the reset as before and raises a
flush, which the core returns three edges after it arrives. No request rises, and the select and command
bits, which no longer have a reset, do not load, until the return has fallen. The register block's own
testbench (``make check-crossing-resets``) sweeps both resets across a waiting read at nine ``core_clk``
periods:

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - ``core_clk``
     - Points
     - Revision 3: wrong, refused, hangs
     - Revision 2: wrong, refused, hangs
   * - 1.052 ns
     - 5,100
     - 0, 252, 0
     - 0, 264, 0
   * - 5.000 ns
     - 19,404
     - 0, 5,175, 0
     - 52, 5,175, 0
   * - 7.000 ns
     - 19,404
     - 0, 5,656, 0
     - 4, 5,632, 0
   * - 10.000 ns
     - 34,060
     - 0, 11,228, 0
     - 12, 11,324, 0
   * - 20.011 ns
     - 75,660
     - 0, 29,907, 0
     - 16, 30,025, 0
   * - All nine
     - 193,772
     - 0, 60,109, 0
     - 85, 60,295, 0

Revision 2 fails only where its clock edges coincide with ``apb_clk``'s, which stands for a synchronizer
that takes its input an edge late. Refusals are those of accesses that start while the APB side still
sees the core in reset, which the specification allows. Both simulators gave the same counts. In that
testbench no refusal came from the core, because every next access starts after both resets have ended.

The layout
----------

Revision 3 was laid out anew from synthesis. The first layout with the flush (R57) missed the part's
targets for skew and hold buffers, because the SRAM clock pins came late. The runs below changed only
revision 3's clock tree settings, and each is the whole flow, about two minutes. Slack is the flow's, on
its own extraction, at SS for setup and FF for hold. Skew is the project's clock check at SS with the
late derate, and its target is 65 ps, its limit 80 ps. The hold buffer target is 1,150, the limit 1,500.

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
   * - R56
     - First mend, kept request, settings of release 1.4
     - +36.7
     - +6.0
     - 61.6
     - 961
     - 225 to 253
   * - R57
     - The flush, settings of release 1.4
     - +41.2
     - +11.1
     - 71.3
     - 1,588
     - 245 to 275
   * - R58
     - Up to three levels for the SRAM feeds
     - +41.2
     - +11.1
     - 71.3
     - 1,588
     - 245 to 275
   * - R59
     - Feeds bounded at the mean + 15 ps, two levels
     - +45.0
     - +2.3
     - 65.3
     - 1,153
     - 244 to 259
   * - R60
     - R59 and an early-leaf lead of 10 ps
     - +28.0
     - +10.3
     - 64.9
     - 1,235
     - 243 to 258
   * - R61
     - R59 with three levels
     - +38.4
     - +10.3
     - 71.3
     - 840
     - 208 to 221
   * - R62
     - R61 and late leaves fed one level up, buffers only
     - +24.8
     - +10.4
     - 66.2
     - 870
     - 209 to 221
   * - R63
     - R62 and a builder skew target of 30 ps
     - +24.8
     - +10.4
     - 66.2
     - 870
     - 209 to 221
   * - R64
     - R62 with late leaves behind a gate moving the gate's input
     - +26.6
     - +11.0
     - 62.5
     - 865
     - 207 to 220

The registers' own arrivals at SS, against the mean, set the rest. In R57 the registers spanned 206 to
267 ps around a mean of 222 ps, and the SRAM pins stood up to 53 ps after the mean, since a feed climbed
only while its pins came later than the latest register, which the placement's wires put 55 ps above
the mean. In R58 no third climb happened, for the same bound. Bounding the climb at the mean (R59) took
the skew to the registers' own spread, and a third level (R61) put the SRAM pins ahead of the mean, which
cut the hold buffers at SRAM inputs from 673 (R57) to 117, while the latest sinks, a spare flop two
buffers below row 3's gate at 273.3 ps and the tile counter at 266 ps, set the skew. R62 fed seven late
leaves one level up and R64 also moved the clock input of the tile counter's gate, which the rule never
passes. R60 delayed 68 early leaves and traded the skew for 82 more hold buffers, and R63's builder target
changed nothing, so both were dropped.

R64's own checks all pass: insertion 283.3 ps late at SS, skew 62.5 ps (56.5 ps nominal), loop skew
2.1 ps, port registers within 15.4 ps of the mean, 865 hold buffers (117 at SRAM inputs, 87 at scan
inputs, 385 on the stream inputs), SLVT on 5.96% of 40,488 logic cells, utilization 54.16% at the start
and 59.55% at the end, no cell that drives nothing, all 502 pins equal to revision 2's, the gating check,
the CLEAR cover, both crossing checks, the final equivalence proof (``equivalence: PASS``) and the
four-state reset simulation on the RTL and the final netlist. Its spare report gives 27 gated and 35
free-running spare flops, as in R48. Release 1.1's layout, revision 2's and the 950 MHz part's, rebuilt
with the changed clock tree script, passed ``check-release-1.1``, ``check-release-1.2`` and
``check-release-1.3``.

The sign-off
------------

R65 is ``signoff run signoff/dammam_wge_rev3.toml --record`` on R64: SIGNOFF PASS, 30 checks passed,
the record not compared because it was written. Its own worst paths are in
``runs/signoff_paths/r65_dammam_wge_rev3.txt``::

    func  SS  setup  accumulate_loop     +37.1 ps
    func  SS  setup  core_clk            +36.7 ps
    func  SS  setup  path delay          +55.9 ps
    func  SS  hold   core_clk            +27.0 ps
    func  FF  hold   accumulate_loop     +10.6 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R48, R49)
     - Release 1.5 (R64, R65)
   * - Setup, func SS
     - +40.2 ps
     - +36.7 ps, row 2's error mantissa into cell (2,5)'s ``product[14]``
   * - Accumulate loop
     - +50.5 ps
     - +37.1 ps
   * - Hold, FF and SS
     - +9.4 ps, +21.7 ps
     - +10.6 ps, +27.0 ps
   * - Scan setup, SS
     - +2,780 ps
     - +2,869 ps
   * - Skew, port offset (own check, SS)
     - 56.0 ps, 22.5 ps
     - 62.5 ps, 15.4 ps
   * - Hold buffers
     - 1,042
     - 865
   * - SLVT share
     - 9.12%
     - 5.96%
   * - Synthesized cells, placed logic cells
     - 36,175, 40,388
     - 36,041, 40,488
   * - Workload power, TT
     - 46.59 mW
     - 46.61 mW
   * - Static drop, three points per strap
     - 1.06%, 1.07%
     - 1.06%, 1.07%
   * - Static drop, strap ends
     - 1.82%, 1.82%
     - 1.82%, 1.81%
   * - Scan-mode skew the crossings allow
     - 54.1 ps late, 114.9 ps early
     - 52.2 ps late, 121.5 ps early
   * - Compare points of sign-off's ``rtl`` check on random cycles
     - 384 of 18,251
     - 398 of 18,278
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 100% lines and branches
     - 29 of 30, 17 of 20; 100% of 570 lines and 242 branches

The workload run lasts 3,761.4 ns against 3,756.2 ns, because its first register access after the
power-up reset now waits for the flush. The mutant that survives in the first draw is release 1.1's
mutant 26, the lost reset of row 0's ``c1_valid``, which the edits renumbered 28.

The release runs
----------------

R66 is ``make signoff`` on a fresh clone of 5163d1a with an empty build folder, in 51 min 27 s, all three
lanes passing::

    SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels
    check-release-1.1: PASS
    check_record: PASS, 16 files match runs/release-1.2.sha256
    SIGNOFF PASS dammam_wge_950: 31 passed; not applicable: frozen, antenna, levels
    check_record: PASS, 20 files match runs/release-1.3.sha256
    SIGNOFF PASS dammam_wge_rev3: 31 passed; not applicable: frozen, antenna, levels
    apb_reset_crossing: PASS, 216 points pass on build/rev3/src and the unmended RTL fails: ...
    crossing_resets: PASS, 193772 points pass on build/rev3/src and build/eco/src returns 85 wrong values
    equivalence: PASS
    check-scan-skew-view: PASS, views_rev3/scan_skew.txt equals build/scan_skew_rev3/summary.txt
    signoff-part: PART=rev3 PASS

Every lane's own checks, CLEAR cover, Liberty, pin access and pin checks passed, the readout sweep
killed its mutant in 4 of 4 runs, and the strap-end drop was 1.82% and 1.81% for revision 3, 2.21% for
the 950 MHz part and 2.05% for release 1.1 and revision 2. Revision 3's sign-off compared its figures
with R65's record and passed, and its 20 hand-off files equal R64's bytes in the main build
(``runs/release-1.5.sha256``, checked with ``scripts/check_record.py``). Sign-off's own worst paths of
the four configurations are in ``runs/signoff_paths/r66_*.txt``: revision 3's equal R65's, and the other
three equal R54's.

R67 is ``signoff run signoff/dammam_wge_rev3.toml --release`` on R66's build: SIGNOFF PASS, 31 passed,
in 20 min 57 s. CI (``.ci/run`` with an empty HOME on a fresh clone of 5163d1a) passed in 10 min 47 s,
with 6 s for the two crossing checks.

What failed or went unchecked
-----------------------------

R56's mend and its layout were dropped, with R57 to R63's settings where the table says. The wait that
the integration notes give for the older parts after an APB reset is reasoned, and no committed test
checks it. The register block's own testbench drives the block's synchronized resets directly and leaves
the top level's reset synchronizers out. A requester that lets go of ``apb_psel`` as ``apb_rst_n`` falls
finds the answer of its abandoned read on ``apb_prdata`` until the block sees the reset (review row R79);
no committed test covers it. Not checked, as in every release: current density, dynamic drop, antennas,
crosstalk, DRC beyond 39 of 192 windows, LVS with devices, and the SRAM macros' own views.
