R09: whole sign-off after the second review's cases
====================================================

The cases R18 to R23 of the design review changed three things in the RTL and one in the flow:

- Both reset synchronizers resample the port reset in both directions with plain registers, and the
  stream handshakes and ``apb_pready`` are gated by their output, so they fall after a clock edge and one
  edge before the logic behind them resets (R19).
- A refusal has an acknowledge of its own, and the answer register holds only the value (R21).
- Once its request is up, the APB side waits for the core's answer, and the core refuses every request
  that it sees in reset (R23).
- The core outline is a setting fixed at the one given at RTL freeze. It had followed the synthesized area,
  and the new netlist would have lost one row.

The flow's constraint check now also looks for paths from any input to any output with the timer's clear
and preset arcs enabled. On the placed netlist of R08, whose synchronizers cleared asynchronously, it fails:

.. code-block:: text

   FAIL input_to_output: constraints/func.sdc: 37 paths

The 37 paths run from the two reset ports to ``act_tready``, ``err_tready``, ``grad_tvalid``,
``apb_pready``, ``apb_pslverr`` and the 32 bits of ``apb_prdata``. On the current netlist it finds none.

With the synchronizers' first stage fed straight from a port, the timer counted that register as
unconstrained, because its only path had no launching clock. Each reset port now has an input delay of 0
on its own clock next to the existing bound of one cycle and the dropped hold check. In scan mode
``apb_rst_n`` then no longer crosses clocks, so the scan-mode crossing entry lists ``core_rst_n`` alone.

The whole sign-off ran with ``--record`` on the layout rebuilt from the committed scripts at commit
82ca05d, with the RTL of 6741bfb.

.. code-block:: text

   setup/func/SS   0.084566 ns  u_feeder.g_row[2].row_err_mantissa[3] to
                                u_mac_array.g_row[2].g_col[1].u_cell.product[14]
   hold/func/FF    0.007402 ns
   drop/VDD        2.3376 % (at most 3), 16.4 mV at u_grad_bank0.u_macro
   drop/VSS        1.9407 % (at most 3), 13.6 mV at u_grad_bank1.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Setup slack, SS
     - +60.6 ps
     - +84.6 ps
   * - Hold slack, FF
     - +9.3 ps
     - +7.4 ps
   * - Synthesized cells
     - 36,138
     - 35,719
   * - Placed cells
     - 41,446
     - 41,433
   * - Global-route overflow over derated capacity
     - 1 track
     - 0
   * - Scan flops
     - 5,674, and 4 reset synchronizer flops off the chains
     - 5,680, all on chains
   * - Clock skew, SS (own check)
     - 58 ps
     - 56.1 ps
   * - SLVT share
     - 5.7%
     - 7.1%

The project's own checks passed on the same layout: insertion 260.9 ps at SS and 158.7 ps at FF, skew
56.1 and 36.8 ps, port registers within 7.3 ps of the mean, SLVT 7.07% of 41,433 logic cells, 7 chains of
804 or 805 flops and chain 7 of 50 ``apb_clk`` flops, every chain shifting the pattern, and no unknown
control output after reset on the RTL or the final netlist.

Every check passed but ``record``, which failed only because ``signoff/pending`` still listed it; the run
wrote ``runs/signoff.csv``, and the row was then removed. A whole run from a clean checkout against that
file is what signs the block off.

The bench's twelve runs pass on the RTL and on both netlists from random starts. Coverage is 100% of 561
lines and of 237 branches, with the one excluded arm of R07. The mutant draw gave 29 of 30 over all
modules, with one more drawn mutant set aside by the sign-off, and 17 of 20 in control logic. Mutant 98 of R07, a lost reset
of the activation input's ready register, is now caught, because the specification gives the edge at
which ``act_tready`` rises after a core reset and ``core_reset`` checks it. The survivors are 26, 96 and
106, as in R07, and 108, a lost reset of row 1's ``row_step_valid`` in the feeder, which is R07's
mutant 109 in another row and passes for the same reason.

Run on the RTL of R08 (commit 5d6d7bb), ``readout_window`` and ``paces`` pass, so the design as it stood
already handled R18 and R22, and ``reset_reads`` fails three times with a READOUT refused across a core
reset that still ran (R23). No access hung there (R20). The bench then still checked the earlier bound of
four ``apb_clk`` cycles, and its reset-edge checks follow the new specification, so the other outcomes of
those runs on the old RTL say nothing about it.
