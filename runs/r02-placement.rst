R02: first placement at 850 MHz
===============================

The first layout run took the four-row netlist through the floorplan, the power grid, the scan flop swap,
global placement and detailed placement, with ``core_clk`` at 1.176 ns from the start. Timing was read at
SS with the flop swap done, the clock gates in place, 5% derates, the locked uncertainty and ideal clocks,
once with each mode's constraints. RTL and scripts are those of commit 9685148.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Global placement
     - func
     - +59.2
     - 0
     - -5.6
   * - Global placement
     - scan
     - +378.4
     - 0
     - -5.6
   * - Detailed placement
     - func
     - +1.1
     - 0
     - -5.7
   * - Detailed placement
     - scan
     - +377.8
     - 0
     - -5.7

The goal for this stage was a worst setup slack no worse than -59 ps in ``func`` and met in ``scan``, and
both hold. The core is 145.85 x 112.05 um (1.30:1) at 54.0% starting utilization, and 57.3% after the
swap, taps and repair buffers. Of the 5,678 flops, 5,674 became SDFH scan flops and the four reset
synchronizer flops were kept. SLVT cells were 7.9% of instances.

The worst ``func`` path is not the accumulate loop but the C1 multiply of row 3: the error mantissa of the
feeder's row copy fans out through three buffers to the eight multipliers of the row.

.. code-block:: text

   Startpoint: u_feeder.g_row[3].row_err_mantissa[2]
   Endpoint: u_mac_array.g_row[3].g_col[1].u_cell.product[14]
   ...  FAx1 chain of the multiplier ...
   slack (MET) 1.1

The worst ``scan`` path runs from ``core_rst_n`` through the reset bypass to ``err_tready``. The hold misses are on
ports with a 0 ps minimum delay and on the scan inputs, which the flow repairs after the clock tree.

Synthesis reported the path from ``act_tvalid`` into the tile controller's waiting-tile count 78 ps short
by its layout estimate. Placement closed it, and it was left in the RTL.
