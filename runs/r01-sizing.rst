R01: first synthesis and array sizing
=====================================

The plan sizes the block at about 50,000 cells with four array rows and accepts three or four rows after
the first synthesis. The whole RTL was synthesized at SS with the flow's constraints, once at each row
count, with the project's synthesis script and only ``ARRAY_ROWS`` changed.

.. list-table::
   :header-rows: 1

   * - ``ARRAY_ROWS``
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack at 1,176 ps
   * - 3
     - 28,380
     - 4,844
     - 7,905
     - 0 ps
   * - 4
     - 36,147
     - 5,678
     - 8,764
     - 0 ps

Both counts are from RTL commit b9bef22. The three-row count comes from a copy of the synthesis script
with ``-parameter ARRAY_ROWS=3`` on ``read_rtl``, run once by hand, and the four-row count from
``make synth``.

Four rows come nearest to 50,000 cells, so ``ARRAY_ROWS`` stays at its planned value of 4 and the locked
throughput goals (32 multiply-accumulates per cycle, 272 cycles per tile) apply unchanged. The block has
about 28% fewer cells than planned. By module synthesis, the array is about 21,400 cells of the total, the
drain lanes 3,300, the readout 1,200 and the input side, quantizer, control and registers about 7,500.
Without the 4,167 um2 of macros the cells take about 4,600 um2, below the plan's estimate of 5,900 um2, so
the core at 54% starting utilization is smaller than the plan's 156 x 120 um.

Synthesis keeps every register by name, so the count includes the per-row broadcast copies in the feeder
(about 330 registers) that flat synthesis would otherwise merge.
