R07: coverage and surviving mutants
===================================

The function checks of the sign-off (``--only lock,design,bench,coverage,mutants``) ran on the testbench
of commit 2193e4a. All eleven runs pass, in about 1.1 s together in the simulator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R06)
     - After
   * - Lines
     - 99.3%
     - 100%
   * - Branches
     - 98.8%
     - 99.6%
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 16 of 20
     - 16 of 20

Two of the three branches that no run reached were in the APB side's wait for the previous acknowledge.
The ``registers`` and ``reset_reads`` runs now issue core-register accesses back to back and sweep a
core reset across them. The wait is reached only when ``core_clk`` runs slower than a third of
``apb_clk``, because at 850 MHz the acknowledge falls before the next access samples it, so parts of the
two runs use a 6.0 ns ``core_clk``. A copy of the RTL with that wait removed returns stale answers there and
fails both runs. The third branch waits for ``apb_penable`` in the completion state, which an APB requester
never leaves low, and is excluded in the sign-off configuration with that reason.

Five mutants survive every run. Each was run beside the unchanged RTL on the same inputs with every output
compared at every edge.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no run fails
   * - 26
     - Reset of ``u_mac_array.g_row[0].c1_valid`` lost
     - The internal reset lasts at least two edges, and the feeder's valid is cleared at the first, so the
       only effect is one extra accumulate clock of row 0 inside the reset. Those accumulators are
       reloaded by the next tile's step 0 before any read
   * - 109
     - Reset of ``u_feeder.g_row[1].row_step_valid`` lost
     - The same for row 1's product registers, which the next tile's first step overwrites
   * - 96
     - The quantizer writes the row exponents at every step of a block instead of its first
     - Every extra write stores the same exponents into a set that is still filling
   * - 106
     - Set 0's ``act_done`` loads 0 in the full and computing states
     - It already holds 0 there. Proving this needs induction, which the sign-off prover did not finish
       in its time, so the mutant counts as a survivor
   * - 98
     - Reset of ``u_act_in.ready`` lost
     - ``act_tready`` rises one edge earlier after a core reset. The specification only says that it
       stays low for at least two edges after the reset rises, so both are correct. This is a weakness of
       the specification rather than of the tests
