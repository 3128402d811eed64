R06: whole sign-off with the grid fixed
=======================================

The layout of commit 4c1b185, with the denser M8 and M9 meshes and an M9 pair over the east bank column,
passed every check of the whole sign-off but ``record``, which needs ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS   0.037212 ns  u_mac_array.g_row[3].g_col[6].u_cell.product_exp[0] to
                                u_mac_array.g_row[3].g_col[6].u_cell.accumulator[1]
   hold            0.007109 ns  (FF, both modes)
   drop/VDD        2.3361 % (at most 3), 16.4 mV at u_grad_bank0.u_macro
   drop/VSS        1.9383 % (at most 3), 13.6 mV at u_grad_bank1.u_macro
   record          runs/signoff.csv has no row for dammam_wge

The worst setup path is the accumulate loop, as the plan expected, with 37 ps to spare at SS after routing.
Hold repair after the tree inserted 2,060 buffers.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, SS
     - insertion 252.4 ps, skew 57.7 ps, port registers within 22.6 ps of the mean: pass
   * - Clock tree, FF
     - insertion 156.2 ps, skew 42.0 ps, port registers within 14.8 ps of the mean: pass
   * - SLVT share
     - 5.60% of 41,446 logic cells: pass
   * - Scan chains and shift simulation
     - 7 chains of 804 flops and chain 7 of 46 ``apb_clk`` flops, every chain shifts the pattern: pass
   * - Four-state simulation after reset
     - RTL pass. Final netlist fail: ``scan_out[0]`` to ``scan_out[6]`` unknown

The four-state failure comes from the stitching order: chains 0 to 6 ended on registers without reset
(for example an entry of the exponent queue), so their scan outputs carry unknown data in functional use.
The stitching script now ends each chain on a register that a reset clears. That change had not been
through a whole run when this record was written, so both the failure and the missing ``record`` row stand
in ``signoff/pending``.
