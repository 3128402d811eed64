R22 to R25: revision 2 as a metal-only ECO
==========================================

Revision 2 adds the sticky bit ``STATUS.SATURATED`` and reads version 2 in ``ID``. It is mapped onto
release 1.1's spare cells by ``eco/plan.py`` and routed on release 1.1's routed database by
``eco/eco.tcl``, so that only metal and vias change. R22 to R24 are three mappings, each timed with the
flow's extraction in both modes at SS and FF before any sign-off, and R25 is the mapping that was signed
off. Release 1.1's database, GDS, DEF, netlist and parasitics were the same bytes throughout
(``make check-release-1.1``).

R22: conversion from the compare, select from the register
----------------------------------------------------------

The first mapping, on an uncommitted copy of df0970a, took a saturated conversion from the exponent
compare in stage 1 (the net that the plan found equal to ``biased >= 255`` in each lane), and took
``request_select`` straight from its registers into the new gate at the answer register's data pin.
Every register's next state matched revision 2's synthesis on 3,072 random patterns, and the 40 nets
routed with no violation in 5 s. Timing missed in two places:

.. code-block:: text

   func SS  spare_control_1_flop_0/D  required 1295.6  arrival 1322.2  slack -26.7
            u_grad_acc._4951_/Y (the compare, 27 loads)   1037.9
            spare_drain_2_ao22_1/Y  (9.1 fF of wire)      1152.9
            spare_array_2_buf4_0/Y                        1243.1
   scan FF  u_apb_regs.answer_value[5]/D  required 168.2  arrival 95.9  slack -72.3
            from u_apb_regs.request_select[0] (apb_clk) through spare_control_0_ao21_0

The compare settles late in the conversion's own cycle, and the 85 um to the sticky bit take another
285 ps. The hold miss is a scan-mode crossing. Both clocks come from one tester clock there, and the path
from ``request_select`` had lost the two hold buffers that the answer register's other input has.

R23: conversion from stage 2
----------------------------

An exact conversion never sets the lowest mantissa bit, because ``|A|`` is at most 2^23 and so has at
most 23 significant bits, while a saturated one sets it. Revision 2's RTL therefore flags a
conversion from ``s2_converted[0]`` while stage 2 holds the word, and the mapping follows it with one
NAND2 of the two lanes' inverted bits. Bit 5 now joins ahead of the answer register's hold buffers
(1c95461). The setup miss went, with +59.1 ps at the sticky bit, and hold at the answer register read
-48.8 ps at FF and -21.3 ps at SS in scan mode, still from ``request_select``.

R24: select behind the hold buffers
-----------------------------------

The other answer bits read ``request_select`` at the ends of two chains of three hold cells each. The plan
now takes both select bits there (80f14dd). Every mode and corner met timing with the flow's extraction,
and the worst figures are release 1.1's own:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow's extraction (ps)
     - R22
     - R23
     - R24
   * - Setup, func SS, worst
     - -26.7
     - +40.8
     - +40.8
   * - Setup at the new register, func SS
     - -26.7
     - +59.1
     - +59.1
   * - Hold, scan FF, worst
     - -72.3
     - -48.8
     - +10.2

The first whole sign-off of revision 2 ran on this layout before the testbench patch existed, so the
locked testbench expected ``ID`` version 1. It failed every check that runs the testbench (bench,
coverage, mutants, gatesim, power, ir, goals, faults and record) on ``ID 57470204``, and passed the 23
others: ``frozen`` (9 of 9, with 41 nets rerouted and no cell added, removed, resized or moved),
``equiv``, ``rtl``, ``crossings``, ``slack``, ``clocks``, ``routing``, ``drc`` and ``lvs`` among them.

``make scan-skew`` on this layout then read 25.0 ps for a late ``core_clk``, set by ``CLEAR`` into the new
sticky bit. The plan had taken ``CLEAR`` at the hold-buffer chain's nearest point to the bit, in the
middle of the chain.

R25: CLEAR at the chain's end
-----------------------------

The plan takes ``CLEAR`` at the end of its chain, as the other sticky bits do (25cf056). The late bound
rose to 53.7 ps, now set by ``request_select[0]`` into ``answer_value[5]``, and the early bound is 111.8 ps.
The scan constraints allow 40 ps late and 100 ps early. Revision 2's testbench and model patches came in
at c339976. All own checks passed on revision 2's layout, with the spares in use counted as functional
flops by the scan chain check.

.. code-block:: text

   eco plan: 5681 registers and every output match revision 2 on 3072 patterns
   eco plan: 12 spares used, 453 left, 38 nets to route (12 new)
   eco: 0 routing violations left
   eco: routed in 6 s
   scan_skew: PASS, the constraints allow no more skew than the layout
   check_scan_chains: chain 2: 805 flops, ['core_clk'], inverting, last u_feeder.g_row[0].row_step_first
   check_scan_chains: PASS balance: core chains of 804 to 805 flops, bound 8 (1% of the mean 804.4)
   own-checks: PASS

The plan's count of 453 spares left includes the 31 tie cells, which stay with their clusters. The
integration notes count 422 spares besides them, and from release 1.2.1 the plan prints the same.

Release 1.1's sign-off configuration, run on release 1.1's layout with these scripts and constraints,
passed (30 passed; not applicable: frozen, antenna, rebuilt, levels), its figures within the record.

What failed or went unchecked
-----------------------------

The check that release 1.1's files keep their recorded checksums was seen to fail once, on a copy of the
DEF with one byte added. The plan's own check was seen to fail once, given release 1.1's synthesis as the
reference in place of revision 2's: ``3 registers or outputs differ from revision 2:
['u_apb_regs.access_data[8]', 'u_apb_regs.access_data[9]', 'u_apb_regs.answer_value[5]']``. The random-pattern comparison in the plan is no proof. The proofs are sign-off's
``equiv`` and ``rtl`` on the routed netlist. A saturation in the same cycle as a ``CLEAR`` cannot be aimed
from the ports, so an assertion in revision 2's RTL covers it, and the testbench sweeps ``CLEAR`` across a
saturating slot update without deciding the boundary cycle.
