R03 to R05: first whole sign-off runs
=====================================

The placed design was taken through scan stitching, the clock tree, routing, fill and the ECO stage to a
streamed GDS, and the whole sign-off ran on it three times while the layout and the testbench changed.

R03: first pass
---------------

Timing, routing, DRC, LVS and the crossings passed at once. The worst setup path at SS was the
accumulate loop of one cell, with 50.7 ps to spare:

.. code-block:: text

   setup/func/SS  0.050713 ns  u_mac_array.g_row[2].g_col[5].u_cell.product_exp[1] to
                               u_mac_array.g_row[2].g_col[5].u_cell.exponent[6]

The failures were:

- ``gatesim``: every run on the final netlist read back 0 for every gradient, and ``equiv`` and ``rtl``
  found 12 macro inputs different from the synthesized netlist (``u_grad_bank*.u_macro/rclk``,
  ``wclk`` and others). The SRAM clock pins are taken off the tree before clock tree synthesis and hung
  on the register tree afterwards, and that step did not leave them on their own clock. It was
  corrected, and in R04 the gate-level runs and both proofs passed.
- ``structure``: 83 unread inputs. Each is a bit that the specification ignores (``act_tdata[127:78]``,
  ``apb_pwdata[31:2]``, ``apb_pstrb[3:1]``), and each is now listed under ``[[allow]]`` with the
  specification's section as its reason.
- ``bench``: the run ``test=paces`` expected the activation stream to run exactly 64 steps ahead of the
  errors. Its exponents wait for a complete 32-step error block, so it stops earlier when the errors
  stop inside a block. The specification now gives the stopping point as a range, and the test checks
  both ends of it.
- ``power`` and ``ir`` could not run, because the workload failed on the final netlist.

R04: static drop
----------------

Every check passed but ``ir`` and ``record``. The drop was worst at the gradient banks in the east
column, which each draw about 10 mA through a single M8 pair at 21.6 um pitch:

.. code-block:: text

   drop/VDD: 5.4436 % (at most 3), 38.1 mV at u_grad_bank0.u_macro (143.878, 96.864)
   drop/VSS: 6.0464 % (at most 3), 42.3 mV at u_grad_bank1.u_macro (143.878, 18.72)

The M8 and M9 pairs went to 10.8 um pitch, with the feed points three to a strap as before.

R05: static drop, second step
-----------------------------

.. code-block:: text

   drop/VDD: 3.6411 % (at most 3), 25.5 mV at u_grad_bank0.u_macro (143.878, 96.864)
   drop/VSS: 3.1966 % (at most 3), 22.4 mV at u_grad_bank1.u_macro (143.878, 18.72)

The M9 offset was moved so that a pair of both supplies lies over the east bank column. The ``ir`` check
alone then read 2.34% on VDD and 1.94% on VSS. R05's ``bench`` failure came from a testbench change in
progress, which was finished before the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - R04
     - 5.44%
     - 6.05%
   * - R05
     - 3.64%
     - 3.20%
   * - ``ir`` alone, after the offset change
     - 2.34%
     - 1.94%
