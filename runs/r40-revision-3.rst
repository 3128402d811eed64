Revision 3 and the corrected 950 MHz hand-off: R40 to R51
=========================================================

Revision 3 is the 950 MHz part with each of the 14 SRAM clock pins gated on its own port's accesses
(*Dammam-WGE implementation plan*, section Revision 3). This record covers its checks and layouts, and
the corrections to the 950 MHz part's checks that came with it. The release runs are in
``r52-release-1.4.rst``.

Checks at each part's period (R40)
----------------------------------

``make clear-cover`` and ``make check-xprop`` now take the core period from the part's design file. At
release 1.3 both ran at 1.176 ns only. R40 ran them for each part:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Period
     - Result
   * - ``make clear-cover``
     - 1.176 ns
     - PASS, 2 cycles in which a saturation met a ``CLEAR``, the bit set after each
   * - ``make PART=950 clear-cover``
     - 1.052 ns
     - PASS, 2 cycles
   * - ``make PART=rev3 clear-cover``
     - 1.052 ns
     - PASS, 2 cycles, on revision 3's sources
   * - ``make check-xprop``
     - 1.176 ns
     - RTL and release 1.1's final netlist pass, 517 samples of 14 outputs, none unknown
   * - ``make PART=950 check-xprop``
     - 1.052 ns
     - RTL and the 950 MHz part's final netlist pass, 510 samples, none unknown
   * - ``make PART=rev3 check-xprop``
     - 1.052 ns
     - RTL and revision 3's synthesis netlist pass, 510 samples (its final netlist runs in R52)

The run without the sweep and the CLEAR-wins mutant still fail at 1.052 ns, and ``check-xprop`` fails on a
design file without a ``core_clk`` period (``make own-checks-selftest`` case ``xprop_period``).

Readout across the end of the drain (R41, R42)
----------------------------------------------

The readout test ends with a directed sweep: a lone tile is delivered and ``READOUT`` is written one core
cycle at a time, each access 0.4 core periods after a core edge, from 48 cycles before the first cycle
that is accepted to 32 after it. Every earlier point must be refused and every later one accepted and
read out exactly. The first accepted cycle is 313 cycles after the tile's last beat at 1.176 ns and 312
at 1.052 ns. ``make readout-mutant`` (R41) runs the readout test at both periods with seeds 1 and 2:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - 1.176 ns, seed 1
     - 1.176 ns, seed 2
     - 1.052 ns, seed 1
     - 1.052 ns, seed 2
   * - Revision 2's RTL
     - pass
     - pass
     - pass
     - pass
   * - ``pipeline_busy`` held at 0
     - killed in the sweep
     - killed in the sweep
     - killed before the sweep
     - killed before the sweep

Before the sweep the mutant survived both seeds at 1.176 ns. ``make readout-mutant-selftest`` fails, as it
must, with a mutant that changes only a comment. Sign-off's ``mutants`` and ``bench`` on the three
configurations that run the patch (R42, ``-j 3`` each):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Mutants, all / control
     - Survivors
     - Bench
   * - ``dammam_wge_rev2``
     - 29 of 30 / 17 of 20, 469 s
     - 26, 96, 106, 108
     - 16 of 16, 247 s
   * - ``dammam_wge_950``
     - 29 of 30 / 17 of 20, 524 s
     - 26, 96, 106, 108
     - 16 of 16, 274 s
   * - ``dammam_wge_rev3``
     - 29 of 30 / 17 of 20, 547 s
     - 26, 96, 106, 108
     - 16 of 16, 275 s

Mutant 25 was set aside by sign-off's rule in all three. The four survivors are release 1.1's, and are
still listed as misses.

Clock gating (R43)
------------------

``make check-gating`` binds a checker into the three SRAM wrappers of revision 3's RTL. In every core
cycle after the enables are first known, each of the 14 macro clock pins must see one rising edge if its
port's enable was asserted at the core edge and none otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Pin
     - Workload, 3,570 cycles
     - Stalls, seed 1, 6,665 cycles
   * - Tile SRAM ``clk``, each of four
     - 2,560 edges
     - 2,560
   * - Gradient bank ``wclk``, each of four
     - 40
     - 40
   * - Gradient bank ``rclk``, each of four
     - 140
     - 400
   * - Quantizer register file ``wclk`` and ``rclk``
     - 2,560 each
     - 2,560 each

Both runs end in ``BENCH PASS`` with no mismatch. The check fails on a gate held open (the quantizer
register file's write gate with its enable tied high: 1,007 mismatches, while the bench still passes), on
an enable one cycle late (the tile SRAMs' gates behind a register: 20 mismatches on each of the four
pins), and on a run without the checker bound. The 14 pins see 16,080 edges in the workload against
49,980 without gating.

Layout (R44 to R48)
-------------------

R44 laid revision 3 out with the 950 MHz part's settings. The placer put the SRAM clock gates up to
20 um from their pins, detailed placement left -35.7 ps in the multiply group with ideal clocks (row 1's
broadcast net), and the clock tree stage stopped: it takes the macro clock pins off their nets to hang
them on the register tree, and each pin's net was now a gate's output, with no leaf of the ungated tree.

R45 fixed each gate on the free site nearest its pin before placement (``macro_gates_at_pins``) and hung
the gates' clock pins, in place of the macro pins, on the register tree. Twelve gates stand 2.7 to 4.5 um
from their pins. Gradient bank 0's pins face the 4.65 um gap between the bank columns, which the halos
fill, so its gates stand west of bank 2, 15.8 and 16.0 um away. The gate added its delay to each pin, and
the routed layout failed the skew limit:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - At SS, routed
     - R45, one level
     - R46, three levels
     - R47, two levels
     - R48, two levels, unloaded cells removed
   * - SRAM clock pins
     - 261.2 to 283.4 ps
     - 196.5 to 236.1 ps
     - 237.1 to 249.2 ps
     - 237.5 to 249.6 ps
   * - Registers, mean
     - 193.8 to 239.7, 211.1 ps
     - 207.3 to 261.6, 232.6 ps
     - 195.9 to 243.4, 214.7 ps
     - 196.0 to 243.3, 214.7 ps
   * - Skew, late (limit 80, target 65)
     - 96.1 ps, fails
     - 75.0 ps
     - 55.7 ps
     - 56.0 ps
   * - Port registers from the mean (target 30)
     - 26.7 ps
     - 27.2 ps
     - 22.3 ps
     - 22.5 ps
   * - Hold buffers (target 1,150)
     - 1,316
     - 958
     - 1,040
     - 1,042
   * - Of them at SRAM inputs
     - 597
     - 113
     - 366
     - 371
   * - Setup, func SS, flow's extraction
     - +24.7 ps
     - +29.3 ps
     - +27.0 ps
     - +27.3 ps
   * - Cells that drive nothing
     - not counted
     - not counted
     - 13
     - 0

The flow feeds an SRAM from a level nearer the root while its pins come later than every register, which
its estimate reads at the clock tree stage. With the gate in the path, one level left the pins 50 to 70 ps
after the registers' mean (R45), and three levels put them before most registers (R46), since the
estimate read these pins 40 to 60 ps later than the routed extraction does (R46). Two levels
(``clock_sram_feed_levels``) put the pins among the latest registers, and the skew fell to the
registers' own spread (R47). The hold buffers at the SRAM inputs follow the pins: early pins need few.

R47's netlist had 13 inverters that drove nothing. They are left by the scan stitching: before it, each
scan input is tied to its own flop's output, and some repair inverters drive only such an input, which the
stitching moves to the chain neighbour. The 950 MHz part's final netlist has 11 such cells and release
1.1's 4. R48 removes them after each repair (``remove_unloaded``), and ``make PART=rev3 check-unloaded``
finds none. R48 is the final layout, and the commit of its flow calls it R44.

R48's own checks, with the clock tree held to revision 3's targets:

.. code-block:: text

   clock_tree ss: PASS core_clk_insertion: 268.4 ps late (249.6 ps nominal), limit 350
   clock_tree ss: PASS core_clk_skew: 56.0 ps late (53.6 ps nominal, 51.2 ps early), limit 65
   clock_tree ss: PASS port_register_offset: 713 registers on the stream ports at 205.7 to 237.2 ps against a mean of 214.7 ps, worst +22.5 ps at u_grad_out.entry_valid[1]/CLK, limit 30
   clock_tree ff: PASS core_clk_skew: 51.4 ps late (47.0 ps nominal, 42.7 ps early), limit 65
   clock_tree ff: PASS port_register_offset: ... worst +12.2 ps at u_grad_out.entry_valid[1]/CLK, limit 30
   hold_buffers: PASS count: 1042, limit 1150
   check_vt_share: PASS, SLVT 9.12% of 40388 logic cells, limit 25%
   check_unloaded: PASS, 0 cells drive nothing, 0 allowed

With targets of 50 and 20 ps the same clock check fails at SS and FF. The final netlist is equal to
revision 3's RTL (``make PART=rev3 final-equivalence``: ``equivalence: PASS``, with ``scan_en`` at 0).

Sign-off of R48 (R49)
---------------------

R49 is the whole sign-off of R48 with ``--record``, which wrote revision 3's rows of ``signoff.csv``. Its
slacks, from sign-off's own reports (``scripts/signoff_excerpt.py``):

.. code-block:: text

   func  SS  setup  accumulate_loop     +50.5 ps
   func  SS  setup  core_clk            +40.2 ps
   func  SS  setup  path delay         +133.5 ps
   func  SS  hold   core_clk            +21.7 ps
   func  FF  hold   accumulate_loop     +10.1 ps
   func  FF  hold   core_clk             +9.4 ps
   scan  FF  hold   core_clk             +9.4 ps

The worst setup path is cell (1,5)'s ``product_exp[2]`` into its ``accumulator[22]``. Static drop is
1.06% on ``VDD`` and 1.07% on ``VSS``.

Power against the prediction (R49, ``make PART=rev3 power-split``), over the whole workload run at
1.052 ns, with the 950 MHz part's R37 beside it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the power
     - 950 MHz part (R37)
     - Revision 3, predicted
     - Revision 3 (R49)
   * - Each tile SRAM, Liberty
     - 2.70 to 2.74 mW
     - 1.98 mW
     - 1.97 to 2.02 mW
   * - Each gradient bank, Liberty
     - 5.24 to 5.25 mW
     - 0.26 mW
     - 0.26 mW
   * - Quantizer register file, Liberty
     - 5.25 mW
     - 3.80 mW
     - 3.81 mW
   * - Macros, Liberty
     - 37.1 mW
     - 12.8 mW
     - 12.8 mW
   * - Macros, assumed
     - 22.5 mW
     - 22.5 mW
     - 22.5 mW
   * - Standard cells
     - 8.8 mW
     - 8.8 mW
     - 8.6 mW
   * - Clock tree and clock gates
     - 2.8 mW
     - 2.8 mW
     - 2.7 mW
   * - Total (goal 50.0 mW)
     - 71.2 mW
     - 46.9 mW
     - 46.6 mW

The figures are the kit's abstract macro views, which charge every clock edge alike. On silicon, with
macros that stop their own clock when they are not enabled, the saving would be smaller.

The released parts rebuilt (R50, R51)
-------------------------------------

Every flow script that the 850 MHz parts and the 950 MHz part read changed in this release: settings,
the clock tree stage, the path reports' heads, and the load script's comments. R50 rebuilt them from
synthesis. Release 1.1's database, DEF, GDS, netlist and SPEFs kept their record's checksums
(``check-release-1.1: PASS``), revision 2's 16 hand-off files release 1.2's
(``make check-release-1.2``), and the 950 MHz part's 20 hand-off files R37's (``make
check-release-1.3``), the four path reports compared without the two lines that their heads gained.

R51 is the whole sign-off of the 950 MHz part's rebuilt layout with ``--record``, which renewed its rows
of ``signoff.csv`` from the released layout. R36's rows came from the layout before the scan pins were
fixed. It ended:

.. code-block:: text

   figures: ... cell_area_um2=5561.7 ... power_mw=71.169 period_ns=1.052 setup_slack_ns=0.047375
     hold_slack_ns=0.006926 ...
   SIGNOFF PASS dammam_wge_950: 30 passed; not applicable: frozen, antenna, levels, record

Revision 3's strap-end drop, fed at the north and south ends of each strap alone, is 1.82% on both
rails (``make PART=rev3 signoff-edge-feed``), against 2.21% for the 950 MHz part.

What was not run
----------------

R44 to R47 were judged on the project's own checks and the flow's reports, and had no sign-off. The
gating check runs on the RTL only, so the gates' behaviour in the netlist rests on the netlist's
equivalence with the RTL and on sign-off's gate-level simulation of the bench. Revision 3's equality with
revision 2 rests on the testbench, which passes on both, since the macros' clock pins differ and no proof
compares the two.
