R28 to R30: release 1.2.1
=========================

Release 1.2.1 is revision 2 with the same layout, views and base as release 1.2. It changes revision 2's
testbench patch, adds two checks, takes the scan-mode skew from sign-off's extraction, and corrects the
records. R28 is the set of runs on R25's layout that measured each change. The release runs are R29,
``make signoff`` on a fresh clone of the release commit with an empty build folder, and R30,
``signoff run signoff/dammam_wge_rev2.toml --release`` on R29's build.

CLEAR against a saturation
--------------------------

The specification says that a sticky bit set in the same cycle as a ``CLEAR`` stays set. Release 1.2's
``clear_sweep`` stepped ``CLEAR`` two core cycles at a time, each at whatever phase ``apb_clk`` had, and
no run was known to reach that cycle. A probe run on that testbench in R28 found that two of its 26
points did meet it, by chance of the clocks' phases. The register map run now uses ``saturating_tile``, whose gradient 0
alone converts at exponent 255, so a single drain word saturates and the flag is raised in one cycle.
Each point delivers the tile, moves the next rising edge of ``apb_clk`` to a whole number of core cycles
after the last beat, at 0.4 of a core period, and then writes ``CLEAR``. The command therefore reaches
the core at the same phase at every point, and each added cycle moves it by exactly one core cycle. A
search from 10 and 640 cycles finds the last start that leaves ``SATURATED`` set, and a sweep of one
cycle steps from 8 below it to 9 above must read ones and then zeros. The search and the sweep take 29
points in all, and the run stays within the testbench's twelve runs and its time (0.14 s of CPU in
sign-off's simulator).

``make clear-cover`` binds a probe into ``wge_apb_regs`` that counts the cycles in which ``saturated``
and ``clear`` are both high, and the cycles after them in which ``saturated_flag`` is set. In R28 the
register map run gave:

.. code-block:: text

   [18361.092 ns] clear_cover: a saturation meets a CLEAR
   [26741.268 ns] clear_cover: a saturation meets a CLEAR
   [34391.890 ns] CLEAR after a saturating tile: the last start that leaves SATURATED set is 292 core
     cycles after the last beat (11 points), and from 284 to 301 cycles it reads 111111111000000000
   clear_cover: registers: 2 cycles in which a saturation met a CLEAR, SATURATED set after each
   clear_cover: paces fails as it must: no cycle in which a saturation met a CLEAR
   clear_cover: mutant clear_wins: killed by the assertion, and the bench's own checks pass
   clear_cover: mutant clear_wins without assertions: survives, the last start that leaves SATURATED
     set is 291 core cycles after the last beat
   clear_cover: PASS

Both meetings are the start at 292 cycles, once in the search and once in the sweep. The command reaches
the core 11 cycles after it starts, so it meets the saturation 303 cycles after the last beat, and the
RTL's assertion held there. Sign-off's simulator gave the same outcome string in R28's bench check.
``test=paces``, which sweeps nothing, fails the count, which is how the check was seen to fail.

The mutant on the flag's expression, ``saturated_flag <= (saturated_flag | saturated) & !clear``, lets
the ``CLEAR`` win. It now dies on the RTL's assertion in the meeting cycle. Without assertions the
testbench passes it, because its outcomes are the same string moved by one cycle (last set start 291 in
place of 292). No run from the ports can tell the two apart. The specification fixes neither the cycle in
which a saturation is flagged after a tile's last beat nor the cycles that a ``CLEAR`` takes to cross
into the core, so a testbench has no reference against which to place the change from ones to zeros.
Sign-off's mutants are drawn from the RTL without its assertions, so a drawn mutant of this kind would
survive there.

Power over the same workload
----------------------------

Release 1.2's patched workload run streamed eight tiles close to 2^128 after the throughput measurement,
so revision 2's power averaged over 7,535 ns against release 1.1's 4,191 ns. That stream now runs at the
end of ``test=arith``, after the saturation cases, and the workload run is release 1.1's again. The power
window is the whole workload run, as for release 1.1, and neither the figure of release 1.1 nor the power
goal changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, typical corner)
     - Release 1.1 (R19)
     - Revision 2 (R25)
     - Revision 2 (R28)
   * - Workload run
     - 4,190.7 ns
     - 7,535.2 ns
     - 4,190.7 ns
   * - Power (limit 66.4 mW)
     - 65.705 mW
     - 63.622 mW
     - 65.705 mW
   * - Internal / switching / leakage
     - 37.56 / 4.45 / 1.20 mW
     - 36.73 / 3.19 / 1.20 mW
     - 37.56 / 4.45 / 1.20 mW
   * - Standard cells / clock tree / macros (``make power-split``)
     - 7.7 / 2.2 / 55.8 mW
     - 5.6 / 2.2 / 55.8 mW
     - 7.7 / 2.2 / 55.8 mW
   * - Energy of the run
     - 275.35 nJ
     - 479.41 nJ
     - 275.35 nJ
   * - Static drop, three points per strap, VDD / VSS
     - 1.20% / 1.22%
     - 1.20% / 1.21%
     - 1.20% / 1.22%
   * - Static drop, strap ends alone, VDD / VSS
     - 2.05% / 2.05%
     - 2.02% / 2.02%
     - 2.05% / 2.05%

Revision 2 draws 0.2 uW more than release 1.1 over the same run. ``runs/signoff.csv`` now holds revision
2's 65.7054 mW, renewed by ``signoff run signoff/dammam_wge_rev2.toml --only power --record``.

Scan-mode skew on sign-off's extraction
---------------------------------------

``make scan-skew`` now reads sign-off's SPEFs of each layout (``build/signoff_full/parasitics`` and
``build/signoff_rev2/parasitics``) in place of the flow's. The timed skew stays at 40 ps late and 100 ps
early, which both layouts still allow.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Bound at FF (ps)
     - Release 1.1, flow
     - Release 1.1, sign-off
     - Revision 2, flow
     - Revision 2, sign-off
   * - ``core_clk`` late (allowed 40)
     - 55.9
     - 55.5
     - 53.7
     - 50.8
   * - ``core_clk`` early (allowed 100)
     - 111.7
     - 112.1
     - 111.8
     - 112.2

On sign-off's extraction revision 2 keeps 10.8 ps of its late bound and 12.2 ps of its early one. The
late bound is set by ``u_apb_regs.request_select[0]`` into ``u_apb_regs.answer_value[5]`` and the early
one by ``u_apb_regs.acknowledge`` into ``u_acknowledge_sync.first_stage``, as on the flow's extraction.
The flow's extraction read the late bound 2.9 ps higher, within the 3.9 ps of hold optimism that
``make correlation`` found at the critical endpoints in R25. That figure is now the one correlation
figure in the constraints, the settings, the scan skew script and the documents. Release 1.2's record
said that each allowance kept at least 13 ps, where on the flow's extraction the early one kept 11.8 ps,
and that line is corrected.

What the metal-only change rerouted
-----------------------------------

The ``[frozen]`` comparison now starts from ``build/flow/final/dammam_wge.def``, release 1.1's final
DEF, whose checksum ``make check-release-1.1`` holds against release 1.1's record. The file that it
started from before, ``build/flow/eco/dammam_wge.def``, has the same bytes.

``make rerouted-nets`` compares every net's wiring in release 1.1's routed DEF and revision 2's, and
gave:

.. code-block:: text

   nets: 41574 before, 41586 after, 12 added, 0 removed, 26 with changed connections
   rerouted: 41 nets, 38 planned and 3 others, wire 191.550 um before and 673.313 um after
     unplanned: u_apb_regs._110_
     unplanned: u_grad_acc._0673_
     unplanned: u_grad_acc._0676_
   clock nets: 598 before, 598 after, 0 changed
   special nets: 2 before, 2 after, 0 changed
   rerouted_nets: PASS, 41 nets rerouted (38 planned, 3 others), 0 clock nets changed of 598

The plan's 38 nets are the 12 new ones (``eco_answer_bit5``, ``eco_conversion_saturated``,
``eco_conversion_saturated_far``, ``eco_saturated``, ``eco_saturated_held``, ``eco_saturated_next``,
``eco_saturated_q_n``, ``eco_saturated_q_n_far``, ``eco_select_one``, ``eco_status_saturated``,
``eco_sum_saturated``, ``eco_sum_saturated_far``), the five tie nets (``spare_array_2_low``,
``spare_control_0_low``, ``spare_control_1_low``, ``spare_drain_2_low``, ``spare_drain_3_low``), and 21
existing nets whose pins moved (``_0006_``, ``_1554_``, ``net1530``, ``net1748``, ``net4038``,
``net4413``, ``net4414``, ``u_apb_regs._009_``, ``u_apb_regs._010_``, ``u_apb_regs._041_``,
``u_apb_regs._092_``, ``u_apb_regs._145_``, ``u_apb_regs._206_``, ``u_grad_acc._0405_``,
``u_grad_acc._0469_``, ``u_grad_acc._0617_``, ``u_grad_acc._0621_``, ``u_grad_acc._0720_``,
``u_grad_acc._0849_``, ``u_grad_acc.g_stage[3].u_gate._01_``, ``u_grad_acc.g_stage[7].u_gate._01_``).
The router moved three neighbours by a track or a jog: ``u_apb_regs._110_`` (an M3 segment and its via
stack, 1.764 to 1.836 um), ``u_grad_acc._0673_`` (a via and its access shape, 1.386 to 1.350 um) and
``u_grad_acc._0676_`` (an added M2 and M3 jog, 1.332 to 1.368 um). A clock net is one that the DEF
marks ``USE CLOCK`` or that reaches a ``CLK`` pin or a clock port. All 598 keep their connections and
every wire and via. ``build/checks/rerouted/rerouted.tsv`` gives each changed net's length and shape
counts. The check's selftest fails, as it must, on a clock net's wire moved by one track, on an
unparsable NETS line, on a wrong net count, on a plan that names a missing or unrouted net, on a bound
of 40 and on a missing DEF.

Records
-------

Timing the new register on R25's layout with both extractions (R28) gave +59.05 ps of setup at SS on
the flow's extraction and +71.39 ps on sign-off's, and +25.53 ps and +24.80 ps of hold at FF in scan
mode. The README now gives +59.1 ps, which R22 and R23 also give, beside sign-off's +71.4 ps. The ECO
plan now counts 422 spares left besides the 31 tie cells, the count of the integration notes, which also
give the spares by region without the tie cells (208 array, 84 feeder, 82 drain, 48 control). The
specification states that ``|A|`` is at most 2^23 and has at most 23 significant bits, so the lowest
mantissa bit of an exact conversion is 0, and revision 2's patch comment says the same. The integration
notes say that release 1.1's abstract also passed the pin access test, so the windows are a precaution,
and that each window opens on the pin's own layer.

Sign-off
--------

R29, ``make signoff`` on a fresh clone of 7ad70c8 with an empty build folder, took 1 h 37 min on 8
threads. Release 1.1's database, DEF, GDS, netlist and SPEFs matched its record (``check-release-1.1:
PASS``), and both configurations gave SIGNOFF PASS:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35035 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7516e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.05064 hold_slack_ns=0.010099 timed_endpoints=30162 exceptions=19
     excepted_endpoints=12244 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 266 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

Revision 2's goals read 65.705 mW of power (limit 66.4), 41 nets rerouted (limit 50) and no cell added,
removed, resized or moved, and ``frozen`` passed its 9 items from release 1.1's final DEF. Both
configurations kept the four mutant survivors of release 1.1 (26, 96, 106 and 108), and none of the drawn
mutants fell on the saturation or ``CLEAR`` logic. The static drop at three points per strap was 1.20% on
VDD and 1.22% on VSS for both layouts, and at the strap ends alone 2.05% on both rails for both.

The project's own checks passed on both layouts, as did the Liberty views in a parent, the pin access
test and its broken copy, ``make clear-cover`` with the same lines as in R28, and ``make rerouted-nets``
with its nine selftest cases. ``make scan-skew`` on sign-off's SPEFs gave 55.54 and 112.14 ps for
release 1.1 and 50.77 and 112.15 ps for revision 2. The 16 files of revision 2's hand-off (database,
GDS, DEF, netlist, both SPEFs, LEF, four Liberty views, four SDC files and the spare list) have the
checksums of release 1.2's record, so that record's table of sizes and checksums holds for release 1.2.1.

R30, ``signoff run signoff/dammam_wge_rev2.toml --release`` on R29's build, gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_macs_per_cycle=32 bench_tile_cycles=272 synth_cells=35290 die_area_um2=17523
     core_area_um2=16388 cell_area_um2=5492.6 wire_length_um=2.7564e+05 power_mw=65.705 period_ns=1.176
     setup_slack_ns=0.050644 hold_slack_ns=0.010099 timed_endpoints=30167 exceptions=19
     excepted_endpoints=12250 max_delays_ns=16.176
   SIGNOFF PASS dammam_wge_rev2: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` with an empty HOME) passed on fresh clones of ba3799e, whose build and checks are those
of the release commit, in 16 min 32 s, and of 7ad70c8 in 16 min 44 s, beside R30.

What failed or went unchecked
-----------------------------

Nothing failed in R28, R29 or R30. R28 did not rerun sign-off's mutants, timing, DRC or LVS, because no
layout file changed, and R29 ran them all. Weaknesses that stay:

- The mutant in which ``CLEAR`` wins survives the testbench's port checks and dies only on the RTL's
  assertion, in the project's own run. Sign-off's mutant runs leave assertions out.
- The simulator counts no cover points, so the probe prints its hits from the cover's action block, and
  the check reads those lines.
- The search assumes that the outcome changes once across the update, from ones to zeros. The sweep
  checks that round the change but not over the whole 630 cycles.
- ``make rerouted-nets`` compares the DEFs' wiring. The GDS is left to sign-off's own checks.
