R10: make signoff from a clean checkout of 937bcc2
=================================================

R10 was ``make signoff`` on a fresh clone of commit 937bcc2 with an empty build folder: synthesis to GDS,
the views, the whole sign-off against ``runs/signoff.csv`` of R09, and the project's own checks. It ended
with SIGNOFF PASS in 27 minutes on 8 threads, and signed the block off. Its build folder was not kept, so
its output was lost with the machine's cache.

To give the command's lines, the same ``make signoff`` ran again on a fresh clone of 937bcc2, next to the
current locked limits, in 30 minutes. The flow repeats exactly at a fixed thread count. The one difference is ``lock``: the locked limits have since gained the
die-area goal of the frozen outline, which the copy at 937bcc2 lacks.

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/dammam_wge.limits.toml
   PASS  slack        36 of 36 items passed, 254 s
   PASS  clocks       16 of 16 items passed, 1134 s
   PASS  gatesim      24 of 24 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 161 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35719 die_area_um2=17523
   core_area_um2=16388 cell_area_um2=5649.4 wire_length_um=2.7002e+05 power_mw=67.402 period_ns=1.176
   setup_slack_ns=0.084566 hold_slack_ns=0.007402 timed_endpoints=24442 exceptions=20
   excepted_endpoints=954 max_delays_ns=6.176
   SIGNOFF FAIL dammam_wge (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna,
   rebuilt, levels

The other 22 checks passed too. The own checks, as the clock script then stood (midpoint arrivals only):

.. code-block:: text

   clock_tree ss: PASS core_clk_insertion: 260.9 ps, limit 350 (earliest sink 204.8 ps)
   clock_tree ss: PASS core_clk_skew: 56.1 ps, limit 80
   clock_tree ss: PASS port_register_offset: ... worst -7.1 ps at u_act_in.main_beat[70]$_DFF_P_/CLK, limit 50
   clock_tree ff: PASS core_clk_insertion: 158.7 ps, limit 350 (earliest sink 121.9 ps)
   clock_tree ff: PASS core_clk_skew: 36.8 ps, limit 80
   clock_tree ff: PASS port_register_offset: ... worst -7.3 ps at u_err_quant.skid_beat[114]$_DFF_P_/CLK, limit 50
   check_vt_share: PASS, SLVT 7.07% of 41433 logic cells, limit 25%
   check_utilization: PASS starting_utilization: 53.85% of a 145.91 x 112.32 um core
   check_scan_chains: PASS balance: core chains of 804 to 805 flops, bound 8 (1% of the mean 804.3)
   scan_shift: PASS, every chain shifted the pattern twice through
   xprop rtl: PASS, 517 samples of 14 control outputs, none unknown
   xprop netlist: PASS, 517 samples of 14 control outputs, none unknown
   own-checks: PASS

Every figure in the run's report equals R09's in ``runs/signoff.csv`` of that commit to the precision
recorded there (for example setup 0.084566 ns, hold 0.007402 ns, power 67.4018 mW, 35,719 cells), so the
R09 and R10 rows of the run table give the same values. The ``record`` check itself allows 2%.
