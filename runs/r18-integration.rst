R18: release 1.1 layouts and the hold buffers
==============================================

R18 is the series of layouts that brought the changes of release 1.1 together, each built from synthesis
to the ECO stage with ``make views timing-reports`` on 8 threads: per-corner SRAM derates, both resets and
both clocks timed in the scan mode, register names without the synthesis tool's tags, a tree sized by
load with one leaf for each array cell's loop, chains ordered by clock leaf, the HB delay cells free for
hold repair, the wider M8 and M9 straps with M9 to the die edge, decap, and spare cells. The target was at
most 1,500 hold buffers, with hold met at FF in both modes. The figures below are the flow's own,
from its extraction of the routed design, and the hold buffers are counted by ``make check-hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Step
     - What changed
     - Hold buffers
     - Setup, func SS
     - Hold, FF
     - Commit
   * - a
     - Clock tree, chain order, HB cells and spares, with release 1.0's constraints and names
     - 1,499
     - +51.6
     - +5.3
     - a0bc570
   * - b
     - Per-corner derates and the scan-mode resets and clocks, grid and decap
     - 822
     - +31.1
     - +1.5
     - 924e589
   * - c
     - Register names; the ECO repairs below its margins
     - 1,596
     - +41.7
     - +10.7
     - ede70ce
   * - d
     - The global route repairs setup only below its margin
     - 1,527
     - +30.9
     - +10.7
     - ede70ce and the change in a16c71c
   * - e
     - The global route keeps 5 ps of hold rather than 10
     - 1,666
     - +32.7
     - +10.7
     - as d, with that margin
   * - f
     - The global route repairs only failing hold
     - 1,593
     - +29.7
     - +10.2
     - a16c71c
   * - g
     - HB1xp67 barred from hold repair
     - 1,319
     - +40.8
     - +10.2
     - 8c47657

Step c showed that the new register names alone move the count by hundreds. The names change the order
in which global placement meets the cells, so the placement differs from step b's, and with it the
registers whose clock arrives after the mean. The stream input registers take their inputs at the mean
arrival with a minimum delay of 0, so each of them that is clocked late needs padding on its data pin.

At the global route, hold repair inserted 841 buffers for 255 endpoints under its 10 ps margin (step c),
980 for 80 endpoints under 5 ps (step e) and 907 for 8 failing endpoints (step f), nearly all of them
HB1xp67 on the D pins of the stream input registers and ahead of the hold buffers that were already
there. The global route's hold estimate agreed with the routed extraction to within 1 ps at the worst
endpoint (+10.2 against +10.7 ps in step d), so the margin did not buy accuracy, and the routed repair
of the ECO stage now holds the margin that the extraction correlation sets. Step f also stopped delaying
early clock leaves whose registers capture from the stream and APB inputs, which changed no leaf in this
layout.

HB1xp67 adds 14 ps at FF, less than most of these fixes need, and the repair strung 1,255 of them. With it
barred (step g), the repair used HB2xp67 to HB4xp67 and BUFx2, and the layout held 1,319 hold buffers:
298 at SRAM inputs, 82 at scan inputs and 939 elsewhere, most on the stream inputs. Step g is the layout
of release 1.1, signed off in R19. Its DEF was built twice, in a scratch checkout and in the repository's
build, and came out the same.
