Runs
====

Each row is one run of the flow that decided something. Slack is the worst over the modes at SS for
setup and at FF for hold, in ps. Placement runs use ideal clocks and report hold before repair. Overflow
is the global router's final figure and DRC the router's own count. Area is the core's, in um2, with the
utilization in brackets. The records beside this file give the causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 12 20 9 8 8 8 6 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01
     - b9bef22
     - Synthesis, 3 and 4 rows
     - 0
     - 0
     -
     -
     -
     -
   * - R02
     - 9685148
     - Detailed placement
     - +1.1
     - 0
     - -5.7
     -
     -
     - 16,343 (57.3%)
   * - R03
     - 9685148
     - Whole sign-off, first pass
     - +50.7
     - 0
     -
     - 0
     - 0
     - 16,388
   * - R04
     - b9bef22
     - Whole sign-off
     - +57.6
     - 0
     - +8.1
     - 0
     - 0
     - 16,388 (60.3%)
   * - R05
     - b9bef22
     - Whole sign-off
     -
     -
     -
     - 0
     - 0
     - 16,388
   * - R06
     - 4c1b185
     - Whole sign-off
     - +37.2
     - 0
     - +7.1
     - 0
     - 0
     - 16,388 (60.2%)
   * - R07
     - 2193e4a
     - Function checks
     -
     -
     -
     -
     -
     -
   * - R08
     - scan chain ends
     - Whole sign-off and own checks
     - +60.6
     - 0
     - +9.3
     - 1 track
     - 0
     - 16,388 (60.4%)
   * - R09
     - 82ca05d
     - Whole sign-off with ``--record`` and own checks
     - +84.6
     - 0
     - +7.4
     - 0
     - 0
     - 16,388 (60.3%)
   * - R10
     - 937bcc2
     - ``make signoff`` from a clean checkout
     - +84.6
     - 0
     - +7.4
     - 0
     - 0
     - 16,388 (60.3%)
   * - R11
     - 9a4becd
     - Detailed placement, ideal clocks
     - -97.9
     -
     - -5.3
     -
     -
     - 16,388
   * - R11
     - 9a4becd
     - Whole sign-off with ``--record`` and own checks
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - R11
     - cb2bb4e
     - Sign-off ``constrained``, ``crossings``, ``exceptions``, ``sdc``, ``slack``, ``rebuilt``
     - +43.7
     - 0
     - +9.7
     -
     -
     -
   * - R11
     - 6d6fd78
     - Static drop with the straps fed at their ends
     -
     -
     -
     -
     -
     -
   * - R12
     - 5fac4a3
     - ``make signoff`` from a clean checkout
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - R13
     - 5fac4a3
     - Release run (``--release``)
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - R14
     - cfaf471
     - ``make signoff`` from a clean checkout
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - R15
     - cfaf471
     - Release run (``--release``)
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - CI
     - 32395aa
     - Global placement
     - -20.9
     - -52.3
     - -5.3
     -
     -
     - 16,388
   * - CI
     - cfaf471
     - Global placement
     - -20.9
     - -52.3
     - -5.3
     -
     -
     - 16,388
   * - R16
     - ed73626
     - ``make signoff`` from a clean checkout
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - R17
     - ed73626
     - Release run (``--release``)
     - +43.7
     - 0
     - +9.7
     - 1 track
     - 0
     - 16,388 (61.0%)
   * - CI
     - ed73626
     - Global placement
     - -20.9
     - -52.3
     - -5.3
     -
     -
     - 16,388
   * - R18
     - a0bc570 to 8c47657
     - Seven layouts to the ECO stage
     - +29.7 to +51.6
     - 0
     - +1.5 to +10.7
     -
     - 0
     - 16,388
   * - R19
     - 8c47657
     - Whole sign-off (``--record``)
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R20
     - b82813f
     - ``make signoff`` on a fresh clone
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R21
     - b82813f
     - Release run (``--release``)
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R22
     - df0970a, with the ECO scripts uncommitted
     - Revision 2's first mapping, flow timing
     - -26.7
     -
     - -72.3
     -
     - 0
     - 16,388 (59.3%)
   * - R23
     - 1c95461
     - Revision 2, conversion from stage 2, flow timing
     - +40.8
     - 0
     - -48.8
     -
     - 0
     - 16,388 (59.3%)
   * - R24
     - 80f14dd
     - Revision 2, select behind the hold buffers; whole sign-off without the testbench patch
     - +50.6
     - 0
     - +10.1
     -
     - 0
     - 16,388 (59.3%)
   * - R25
     - 25cf056, c339976
     - Revision 2, whole sign-off (``--record``)
     - +50.6
     - 0
     - +10.1
     -
     - 0
     - 16,388 (59.3%)
   * - R26
     - 301effa
     - ``make signoff`` on a fresh clone, both configurations
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R27
     - 301effa
     - Release run of revision 2 (``--release``)
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R28
     - ba3799e
     - Revision 2's bench, power, drop and own checks on R25's layout
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R29
     - 7ad70c8
     - ``make signoff`` on a fresh clone, both configurations
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R30
     - 7ad70c8
     - Release run of revision 2 (``--release``)
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - CI
     - b82813f
     - Global placement
     - +29.6
     - 0
     - -5.6
     -
     -
     - 16,388
   * - CI
     - 7ad70c8
     - Global placement
     - +29.6
     - 0
     - -5.6
     -
     -
     - 16,388
   * - R31
     - 6f4ace6, 1d26e3b
     - 850 MHz part rebuilt after the split by part, twice
     - +50.6
     - 0
     - +10.1
     - 3 tracks
     - 0
     - 16,388 (59.3%)
   * - R32
     - 6f4ace6 with ``guide_new_cells`` 0
     - 950 MHz part, detailed placement
     - -105.3
     - -1,036.8
     - -5.8
     - 
     - 
     - 16,388 (57.7%)
   * - R33
     - 6f4ace6
     - 950 MHz part, routed, flow's extraction
     - +34.3
     - 0
     - +9.3
     - 
     - 0
     - 16,388
   * - R34
     - 6f4ace6
     - 950 MHz part, whole sign-off of R33
     - +44.6
     - 0
     - +7.4
     - 
     - 0
     - 16,388
   * - R35
     - 1d26e3b
     - 950 MHz part with the new spares, routed, flow's extraction, own checks
     - +35.2
     - 0
     - +7.1
     - 3 tracks
     - 0
     - 16,388 (59.7%)
   * - R36
     - b4f839e
     - 950 MHz part, whole sign-off of R35 with ``--record``
     - +47.6
     - 0
     - +7.7
     - 3 tracks
     - 0
     - 16,388 (59.7%)
   * - R37
     - c40aea6
     - 950 MHz part with release 1.1's scan pin positions, routed, own checks, sign-off's timing, drop and power
     - +47.4
     - 0
     - +6.9
     - 2 tracks
     - 0
     - 16,388 (59.7%)
   * - R38
     - c40aea6
     - ``make signoff`` on a fresh clone, all three configurations (950 MHz part's figures)
     - +47.4
     - 0
     - +6.9
     - 2 tracks
     - 0
     - 16,388 (59.7%)
   * - R39
     - c40aea6
     - Release run of the 950 MHz part (``--release``)
     - +47.4
     - 0
     - +6.9
     - 2 tracks
     - 0
     - 16,388 (59.7%)
   * - R40
     - e20a624
     - CLEAR cover and four-state reset simulation at each part's period, all three parts
     - 
     - 
     - 
     - 
     - 
     - 
   * - R41
     - 575f0a1
     - Readout sweep at 1.176 and 1.052 ns, seeds 1 and 2, with the ``pipeline_busy`` mutant
     - 
     - 
     - 
     - 
     - 
     - 
   * - R42
     - 575f0a1
     - Sign-off ``mutants`` and ``bench`` of revision 2, the 950 MHz part and revision 3
     - 
     - 
     - 
     - 
     - 
     - 
   * - R43
     - e20a624
     - Clock gating check on revision 3's RTL, workload and stall runs, two mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - R44
     - e20a624
     - Revision 3, detailed placement with the placer's gate positions; the clock tree stage stopped
     - -35.7
     - -101.4
     - -5.6
     - 
     - 
     - 16,388
   * - R45
     - trial of e22fa81
     - Revision 3, gates beside their pins, SRAM feed one level up, routed, own checks (skew 96.1 ps)
     - +24.7
     - 0
     - +9.0
     - 
     - 0
     - 16,388
   * - R46
     - trial of e22fa81
     - The same, feed up to three levels (skew 75.0 ps)
     - +29.3
     - 0
     - +9.1
     - 
     - 0
     - 16,388
   * - R47
     - trial of e22fa81
     - The same, feed up to two levels (skew 55.7 ps, 13 cells driving nothing)
     - +27.0
     - 0
     - +7.0
     - 
     - 0
     - 16,388
   * - R48
     - e22fa81
     - Revision 3's final layout, unloaded cells removed, own checks, final equivalence
     - +27.3
     - 0
     - +9.2
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R49
     - e22fa81
     - Revision 3, whole sign-off of R48 with ``--record``
     - +40.2
     - 0
     - +9.4
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R50
     - 0c57c49
     - Release 1.1, revision 2 and the 950 MHz part rebuilt with this release's scripts, checksums held
     - 
     - 
     - 
     - 
     - 
     - 
   * - R51
     - 575f0a1
     - 950 MHz part, whole sign-off of the rebuilt R37 layout with ``--record``
     - +47.4
     - 0
     - +6.9
     - 2 tracks
     - 0
     - 16,388 (59.7%)
   * - CI
     - b3acf9d
     - Revision 3, global placement
     - -66.2
     - -220.5
     - -5.7
     -
     -
     - 16,388
   * - R52
     - b3acf9d
     - ``make signoff`` on a fresh clone, all four configurations (revision 3's figures)
     - +40.2
     - 0
     - +9.4
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R53
     - b3acf9d
     - Release run of revision 3 (``--release``)
     - +40.2
     - 0
     - +9.4
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R54
     - 8cb4dc2
     - ``make signoff`` on a fresh clone, all four configurations (revision 3's figures)
     - +40.2
     - 0
     - +9.4
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R55
     - 8cb4dc2
     - Release run of revision 3 (``--release``)
     - +40.2
     - 0
     - +9.4
     - 2 tracks
     - 0
     - 16,388 (59.6%)
   * - R56
     - trial
     - Revision 3 with a first crossing mend, final layout, own checks, and a sign-off that failed its record only
     - +36.7
     - 0
     - +6.0
     - 
     - 0
     - 16,388 (59.6%)
   * - R57
     - 2ab9136, trial
     - Revision 3 with the flush, release 1.4's settings: skew 71.3 ps, 1,588 hold buffers
     - +41.2
     - 0
     - +11.1
     - 
     - 0
     - 16,388 (59.6%)
   * - R58
     - 2ab9136, trial
     - R57 with three levels for the SRAM feeds, unchanged
     - +41.2
     - 0
     - +11.1
     - 
     - 0
     - 16,388 (59.6%)
   * - R59
     - 2ab9136, trial
     - SRAM feeds bounded at the mean: skew 65.3 ps, 1,153 hold buffers
     - +45.0
     - 0
     - +2.3
     - 
     - 0
     - 16,388 (59.6%)
   * - R60
     - 2ab9136, trial
     - R59 with an early-leaf lead of 10 ps: 64.9 ps, 1,235
     - +28.0
     - 0
     - +10.3
     - 
     - 0
     - 16,388 (59.6%)
   * - R61
     - 2ab9136, trial
     - R59 with three levels: 71.3 ps, 840
     - +38.4
     - 0
     - +10.3
     - 
     - 0
     - 16,388 (59.6%)
   * - R62
     - 2ab9136, trial
     - R61 with late leaves fed up past buffers: 66.2 ps, 870
     - +24.8
     - 0
     - +10.4
     - 
     - 0
     - 16,388 (59.6%)
   * - R63
     - 2ab9136, trial
     - R62 with a builder skew target of 30 ps, unchanged
     - +24.8
     - 0
     - +10.4
     - 
     - 0
     - 16,388 (59.6%)
   * - R64
     - 3b719f7
     - Revision 3's final layout in release 1.5, own checks, crossing checks, final equivalence: 62.5 ps, 865
     - +26.6
     - 0
     - +11.0
     - 1 track
     - 0
     - 16,388 (59.6%)
   * - R65
     - 3b719f7
     - Revision 3, whole sign-off of R64 with ``--record``
     - +36.7
     - 0
     - +10.6
     - 1 track
     - 0
     - 16,388 (59.6%)
   * - R66
     - 5163d1a
     - ``make signoff`` on a fresh clone: all four configurations signed off, checksums held
     - +36.7
     - 0
     - +10.6
     - 1 track
     - 0
     - 16,388 (59.6%)
   * - R67
     - 5163d1a
     - Release run of revision 3 (``--release``)
     - +36.7
     - 0
     - +10.6
     - 1 track
     - 0
     - 16,388 (59.6%)
   * - R68
     - 8ab8b65
     - Revision 3 with the handshake, release 1.5's settings: 75.4 ps, 910
     - +30.3
     - 0
     - +6.2
     - 3 tracks
     - 0
     - 16,388
   * - R69
     - 8ab8b65
     - Trial, SRAM feeds bounded at the mean + 45 ps: 73.5 ps, 978
     - +36.3
     - 0
     - +3.0
     -
     - 0
     - 16,388
   * - R70
     - f544e53
     - Revision 3's final layout in release 1.6, routed clock moves, own checks, crossing checks, final equivalence: 56.8 ps, 1,085
     - +23.0
     - 0
     - +6.4
     - 3 tracks
     - 0
     - 16,388 (59.7%)
   * - R71
     - 7ab9628
     - Revision 3, whole sign-off of R70 with ``--record``
     - +33.7
     - 0
     - +4.5
     - 3 tracks
     - 0
     - 16,388 (59.7%)
   * - R72
     - 456649a
     - ``make signoff`` on a fresh clone: all four configurations signed off, checksums held
     - +33.7
     - 0
     - +4.5
     - 3 tracks
     - 0
     - 16,388 (59.7%)
   * - R73
     - 456649a
     - Release run of revision 3 (``--release``)
     - +33.7
     - 0
     - +4.5
     - 3 tracks
     - 0
     - 16,388 (59.7%)

R03 to R05 ran with the RTL of the commit given and with layout scripts that were committed later, in
12445ea (R03 and R04 before its grid change). R05 lacks slack figures in this table because its run was read only for
the static drop.

The picture ``layout.png`` is drawn by ``make picture`` (``scripts/picture.tcl``, 0.25 um a pixel) from
the final DEF of revision 2 (R25). Release 1.1's picture was drawn from R19's, which R20 rebuilt
unchanged, and release 1.0's from R11's.

R08 ran at the commit that ends each scan chain on a synchronously reset register on an ungated clock.
Every check but ``record`` passed, and all six own checks, the four-state simulation of the final netlist
included. One gcell in the array at (111.2, 58.7) um stayed one track over the global router's derated
capacity, with physical tracks free there, and detailed routing finished with no violation.

R09 ran at the commit that takes the second review's cases into the design (synchronized reset
assertion, a refusal acknowledge, the core's answer across a core reset, and the outline fixed at RTL
freeze). Its record is ``r09-review-cases.rst``. ``signoff.csv`` beside this file holds the figures that the
sign-off command wrote with ``--record`` in that run, against which later runs are compared.

R10 is ``make signoff`` on a fresh clone of commit 937bcc2, with an empty build folder: synthesis to GDS,
the views, the whole sign-off and the own checks, in 27 minutes on 8 threads. It ended with SIGNOFF PASS,
every recorded figure equal to R09's to the precision of ``signoff.csv``, and all six own checks passing.
Its output was not kept. Its record, ``r10-clean-signoff.rst``, gives the lines of the same command run
again at that commit, which differ only in ``lock``, since the locked limits have gained a goal.

R11 is the layout rebuilt from the committed scripts after the review of the signed-off layout: macro
derates from the kit's own cells, ``scan_en`` timed in the scan mode, chain ends found from the netlist,
the loop as a path group, and pins in bit order. The placement row has ideal clocks and no hold repair.
Its whole sign-off failed ``crossings`` and ``constrained`` on the new scan mode, and every other check
passed. After the fix in cb2bb4e the six affected checks passed on the same layout, and the exception
figures in ``signoff.csv`` were renewed with ``--record``. The strap-end row is the static drop on the
same layout with the supplies fed at the straps' ends alone: 3.21% on VDD and 2.86% on VSS. Its record is
``r11-closure.rst``.

R12 and R13 are ``make signoff`` and the release run on a fresh clone of 5fac4a3, both SIGNOFF PASS.
They showed that two builds of one layout gave GDS files that differed only in time stamps. R14 and R15
repeat them on cfaf471, which writes the GDS without time stamps. R16 and R17 repeat them on ed73626,
whose hand-off views no longer begin with a line naming the layout tool, and are the runs of release 1.0.
Every figure of R12 to R17 equals R11's. Their record is ``r16-release.rst``. The CI rows are the placement run
of ``.ci/run`` on a fresh clone, at ideal clocks and before hold repair.

R18 is the series of layouts that brought release 1.1's changes together, one row for the series. Its
slack and hold are the flow's own, from its extraction of the routed design. It brought the hold buffers
from 1,499 to 1,319 against a target of 1,500, by repairing hold on the routed design rather than on the
global route's estimates and by keeping HB1xp67 out of hold repair. Its seven layouts held 822 to 1,666
hold buffers, because the placement, which even the register names change, decides which stream input
registers are clocked after the mean arrival and need padding, and the global route's repair added up to
980 more. Its record is ``r18-integration.rst``.

R19 is the whole sign-off of the last R18 layout, which passed every check with the power goal met, and
renewed ``signoff.csv``. Its record is ``r19-release-1.1.rst``.

R20 is ``make signoff`` on a fresh clone of b82813f, the commit of release 1.1, with an empty build folder,
and R21 the release run on its build. Every figure and every hand-off file of R20 equals R19's. Their
record is ``r19-release-1.1.rst``. The CI row is ``.ci/run`` on a fresh clone of the same commit with an
empty HOME, which passed in 10 min 23 s.

R22 to R25 are revision 2, a metal-only ECO on release 1.1's routed database, so each keeps release 1.1's
overflow and area. R22 and R23 give the flow's own timing of the routed ECO, R24 and R25 sign-off's. R24's
sign-off failed every check that runs the testbench, because the locked testbench expects version 1 in
``ID``, and passed the rest. R25 passed every check. Their record is ``r22-revision-2.rst``. The picture is
drawn from R25's layout, with the ECO's spares and wires marked.

R26 and R27 are release 1.2's runs: ``make signoff`` on a fresh clone of 301effa with an empty build
folder, which rebuilt release 1.1's layout to the bytes of its record and revision 2's to the bytes of
R25, and the release run of revision 2's configuration on that build. Their record is
``r26-release-1.2.rst``. CI passed on a fresh clone of 301effa in 14 minutes.

R28 is release 1.2.1's set of runs on R25's layout, whose files it left unchanged: sign-off's design,
bench, coverage, gatesim and power checks of revision 2 with the new testbench patch, its power renewed
with ``--record``, its static drop at three points per strap and at the strap ends, ``make clear-cover``,
``make scan-skew`` on both layouts with sign-off's SPEFs, ``make rerouted-nets``, and the new register's
timing on both extractions. Its slack columns are R25's, which it did not rerun. R29 and R30 are
release 1.2.1's runs: ``make signoff`` on a fresh clone of 7ad70c8 with an empty build folder, which
rebuilt release 1.1's layout to the bytes of its record and revision 2's to the bytes of release 1.2's,
and the release run of revision 2's configuration on that build. Their record is
``r28-release-1.2.1.rst``, as is R28's.

R31 to R37 are the 950 MHz part's runs. R31 rebuilt release 1.1's layout and revision 2's ECO after the
constraints took the period from one file per part, and again after the 950 MHz part's own settings,
with every checksum and committed view unchanged; its slack columns are R25's. R32 was the first
placement at 1.052 ns, whose repair buffers the legalizer moved out of the array's guides. R33 kept them
in the guides and met timing when routed, and R34 signed it off but for the missing record row. R35 added
the free-running spare flops, and R36 is the whole sign-off of that layout, which wrote the part's row in
``signoff.csv``. R37 kept the scan chain ends at release 1.1's positions, which R36's layout had moved,
and is the final layout. Their record is ``r31-950-mhz.rst``. Placement slack is with ideal clocks, and
R32's hold is before repair.

R38 and R39 are release 1.3's runs: ``make signoff`` on a fresh clone of c40aea6 with an empty build
folder, which rebuilt release 1.1's layout to the bytes of its record, revision 2's to the bytes of
release 1.2's and the 950 MHz part's to the bytes of R37, and signed off all three, and the release run
of the 950 MHz part's configuration on that build. Their record is ``r38-release-1.3.rst``.

R40 to R51 are revision 3's runs and the 950 MHz part's corrected checks, recorded in
``r40-revision-3.rst``. R44 to R47 were trials of the revision 3 flow before its commit, and R48 is its
final layout, which that commit's message calls R44. The flow's slack columns of R45 to R48 are on the
flow's extraction.

R56 to R67 are release 1.5's runs, recorded in ``r56-release-1.5.rst``. R56 to R63 were trials of
revision 3 with the crossing mend: R56 with a first mend that was dropped, and R57 to R63 with the flush
of 2ab9136 and clock tree settings before their commit, each row naming the skew and hold buffers that
decided it. R64 is revision 3's final layout and R65 its whole sign-off. The flow's slack columns of R56
to R64 are on the flow's extraction, and the global router's overflow was read for R64 alone. R66 and
R67 are the release runs on the release commit 5163d1a, with revision 3's slack in their rows.

R68 to R73 are release 1.6's runs, recorded in ``r68-release-1.6.rst``. R68 is revision 3's first layout
with the crossing's handshake and R69 a trial of its clock tree settings, each row naming the skew and hold
buffers that decided it. R70 is revision 3's final layout and R71 its whole sign-off. The flow's slack
columns of R68 to R70 are on the flow's extraction. R72 and R73 are the release runs on the release
commit 456649a, with revision 3's slack in their rows.
R74 is a simulation probe of revision 3's RTL after the release, in the same record's section After the
release, with its bench in ``r74-core-reset-probe.sv``. It has no row, since it ran no layout.

R52 to R55 are release 1.4's runs, recorded in ``r52-release-1.4.rst``: ``make signoff`` on fresh clones
with empty build folders, which rebuilt release 1.1's layout to the bytes of its record, revision 2's to
release 1.2's, the 950 MHz part's to R37's and revision 3's to R48's, and signed off all four, and the
release run of revision 3's configuration on each build. R52 and R53 ran on b3acf9d, whose documents R74
to R76 then corrected, and R54 and R55 on the release commit 8cb4dc2. The CI row is revision 3's flow
through global placement in CI's run on b3acf9d.
