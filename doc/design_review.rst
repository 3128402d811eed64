Dammam-WGE design review
========================

The plan was reviewed before design work, from the requirements and the plan alone, for failures in
ordinary operation, at limits and mode changes, and against the budgets. Each finding below has a failing
case, and the table gives its severity, the fix and the test or run that covers it. Findings R14 to R17
were found while the design was built. R18 to R22 come from a second review of the plan against the
built design, in which each case was run as a directed test or timing check, and R23 from those tests.
R24 to R30 come from a review of the signed-off layout, its constraints and its records, and R31 to R46
from a review of release 1.0's hand-off as an integrator reads it, and of its hold buffers and clock tree.
R47 to R51 come from the same reading of release 1.1's hand-off, and R52 to R56 from the review of
revision 2's change and of its mapping onto the spare cells, each case timed on the ECO's layout. R57 to
R61 come from a reading of release 1.2, its testbench and its records. R62 to R67 were found while the
950 MHz part was built. Its floorplan, power grid and clock tree structure are release 1.1's, so those
sections of the plan are unchanged and were not reviewed again. R68 to R73 come from a review of revision
3's plan section, its RTL patch, its flow changes and its gating check against the requirements, made
apart from their writing, with the routed layout of R48 in hand. None was serious. R74 to R76 were found
by reading the logs of R52, the first release run of release 1.4, against the documents; none was
serious. R77 comes from simulations of an APB reset alone at slow core clocks, and R78 to R80 were found
while it was mended in revision 3 for release 1.5. R81 comes from simulations of APB resets in quick
succession on release 1.5's revision 3, and R82 was found while it was mended for release 1.6. Each row
says what was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A NaN in one block gave it exponent 255, so its zeroed products shifted the row's accumulators out
       and the row's eight gradients came out as 0 or about -1e34
     - serious
     - Non-finite values are left out of the maximum, a zeroed or all-zero block gets exponent 0, and a
       zero product gets exponent 0 in C1, so it never shifts an accumulator
     - Testbench run ``test=errors``: one NaN changes only its own block's share
   * - R2
     - Commands sent as toggles fired by themselves after a reset of one domain
     - serious
     - Commands cross as four-phase request and acknowledge, taken on the rise of the synchronized request.
       The core's edge detector resets to 1, so a reset never starts a handshake
     - Runs ``test=apb_reset`` and ``test=core_reset``: one command, each reset alone in mid-readout, then
       no gradient beat until the next command
   * - R3
     - A scan chain that hops from ``apb_clk`` to ``core_clk`` registers failed functional setup by
       about 0.1 ns
     - serious
     - The ``apb_clk`` registers form chain 7 alone, and no chain crosses clocks
     - Sign-off timing in ``func`` with the chains stitched, and the own scan shift simulation through
       every chain (runs/, R06)
   * - R4
     - A STATUS read during a core reset hung APB for the whole reset, or returned a torn word
     - serious
     - Core accesses end with ``apb_pslverr`` while the synchronized core-reset flag is set, new or waiting,
       and the answer register has no reset and loads only when it takes a request
     - Run ``test=reset_reads``: reads at several offsets across a core reset, with the watchdog armed
   * - R5
     - ``act_tready`` was still 1 at the first edge of a core reset, so the source counted a beat that the
       engine dropped
     - serious
     - ``act_tready``, ``err_tready`` and ``grad_tvalid`` are ANDed with the core reset synchronizer's
       output, which asserts asynchronously
     - Run ``test=core_reset``: a core reset at several offsets within a cycle, checking that no beat is
       transferred at the first edge
   * - R6
     - A readout during a drain asked one bank read port for two addresses, and a readout could return
       stale slots
     - serious
     - A readout is accepted only while the engine is idle, and the array starts no tile until
       ``grad_tlast``
     - Run ``test=readout``: readout refused with tiles in flight, exact after idle
   * - R7
     - A header queue of one entry per set gave the draining tile's last words the next tile's slot
     - serious
     - A three-entry header queue, popped at the drain's last bank write
     - Run ``test=readout``: back-to-back tiles to different slots with alternating overwrite bits
   * - R8
     - With SDFHx1 flops and the first-step load as a mux after the adder, the accumulate loop was about
       25 gate levels, a 20% miss at SS
     - serious
     - 950 ps logic budget, and a loop with both shifts in parallel and the load folded ahead of the
       shifters from the first RTL
     - Placed timing at SS with scan flops, within 5% of the period (runs/, R02), and routed sign-off
       timing (R03 to R06)
   * - R9
     - A hand-built clock trunk with gates everywhere left 84 ps of skew
     - serious
     - The tree builder builds the whole tree from the southwest pin, with M5 wire estimates and BUFx12,
       and the project's clock script checks insertion, skew and port-register offsets
     - The own clock check after the tree at SS and FF (runs/, R06)
   * - R10
     - With ``scan_en`` held at 1 the flow's timer saw no edge through the ICG cells, so shift paths behind
       the gates got no hold repair
     - serious
     - The flow times and repairs with ``scan_en`` and ``test_mode`` free. The ``func`` mode holds both at
       0. The ``scan`` mode holds ``test_mode`` at 1 and times ``scan_en`` with a 4 ns input budget
     - Sign-off hold in ``scan`` at the fast corner (runs/, R04 and R06)
   * - R11
     - M6 and M8 are both horizontal, so an M8 mesh reached nothing below it
     - serious
     - M7 straps between M6 and M8
     - Sign-off grid and IR drop checks (runs/, R04 to R06)
   * - R12
     - An accumulate-cycle counter that counted only valid steps gave 32 whatever the array did, and three
       rows had no formats
     - minor
     - ``ACC_CYCLES`` counts every cycle from a tile's first step in C2 to its last, so a bubble inside a
       tile shows. The formats and figures are given for three and four rows
     - Run ``test=workload`` prints both figures and fails below the goals. The sign-off fault
       ``tests/faults/tile_bubble.patch`` adds a bubble inside every tile, and every run then fails
       (31.88 multiply-accumulates per cycle, 273 cycles per tile)
   * - R13
     - The output budgets seemed to leave out clock insertion delay
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels and only a
       port register's offset from the mean counts, which the clock script bounds at 50 ps
     - The own clock check and sign-off's port skew check (runs/, R06)
   * - R14
     - Synthesis wrote the reset synchronizer's test bypass as a hazard-free mux, whose consensus term
       passed the raw port reset to about 270 registers with ``test_mode`` at 0
     - serious
     - The bypass is built from kit cells (an inverter and an AND-OR) inside ``wge_reset_sync``
     - Sign-off ``crossings`` check (runs/, R03 to R06)
   * - R15
     - ``grad_tlast`` came from an entry register without reset and was unknown after reset until the
       first readout
     - minor
     - ``grad_tlast`` is ANDed with the entry's valid bit
     - The own four-state simulation after reset, on the RTL and the final netlist (runs/, R06)
   * - R16
     - The activation stream was held short of 64 steps ahead when the error stream stopped inside a
       32-step block, against the first wording of the specification
     - minor
     - No change to the RTL: the exponent queue waits for a complete block by design. The specification
       gives the stopping point as a range
     - Run ``test=paces`` checks both ends of the range
   * - R17
     - The gradient banks drew about 10 mA each through a single M8 pair, and static drop reached 6% at
       the east bank column
     - serious
     - M8 and M9 pairs at 10.8 um pitch, with an M9 pair of both supplies over the east column
     - Sign-off ``ir`` check (runs/, R04 to R06)
   * - R18
     - A readout command that reached the core while the last tile's last block was still in the
       quantizer, about 35 cycles after the last error beat, was expected to be accepted and to leave
       that tile out of the gradients read
     - rejected
     - No change. A tile counts as waiting from the edge after its last beat on both streams, so the
       engine is not idle while the quantizer finishes it. The specification now says so, and that a
       tile whose last beat lands at the edge at which the command is taken is computed after the readout
     - Run ``test=readout_window``: a command at every cycle from 16 cycles before the last beat to 45
       after it, with either stream finishing last
   * - R19
     - ``act_tready``, ``err_tready``, ``grad_tvalid`` and ``apb_pready`` fell straight from the
       asynchronous clear of the reset synchronizer, so a reset could change them at any point of the
       neighbour's sampling window, and the neighbour could count a beat that the engine dropped. No
       register-to-output check sees such a path
     - serious
     - Both reset synchronizers resample the port reset in both directions with plain registers. The
       handshakes fall after a clock edge, one edge before the logic behind them resets
     - Flow check ``input_to_output`` in functional mode, with clear and preset arcs enabled: it finds
       37 paths from the reset ports to outputs in the netlist of the earlier synchronizer and none now.
       Runs ``test=core_reset``, ``test=apb_reset`` and ``test=reset_reads`` check the new edges
   * - R20
     - A core reset of 2 ns during a waiting read was expected to escape the APB side's reset flag and
       leave the access waiting for an acknowledge forever
     - rejected
     - No change for the hang. The core's edge register resets to 1 and a request that is still high
       after the reset is refused, so the access ends with ``apb_pslverr``. The specification now gives a
       minimum reset of two cycles and the outcomes of a reset that the APB side does not see
     - Run ``test=reset_reads``: two- and three-cycle core resets during waiting reads and commands, at
       850 MHz and with a core clock slower than the APB clock
   * - R21
     - In R20's case with the core's answer already given, the refusal after the reset rewrote the answer
       register's error bit while the APB side could be sampling it on the first acknowledge
     - minor
     - A refusal has an acknowledge of its own, and the answer register holds only the value
     - Sign-off ``crossings`` check, and run ``test=reset_reads``
   * - R22
     - A source that sent a tile's 256 activation beats before its 128 error beats, or the reverse,
       stalled both streams for good
     - minor
     - No change to the RTL. The specification now requires both streams to be offered independently, or
       alternated in blocks of at most 32 steps that keep either stream at most 32 steps ahead of the other
     - Run ``test=paces``: 32-step blocks in both orders over several tiles, with exact gradients
   * - R23
     - A READOUT written just as a short core reset ended was answered with ``apb_pslverr``, because the
       APB side ended the access when it saw the reset, while the core, already out of reset, took the
       request and ran the readout
     - serious
     - Once its request is up, the APB side waits for the core's answer, and the core refuses every
       request that it sees in reset, so the answer always comes from the core and within a few cycles
     - Run ``test=reset_reads``: two- and three-cycle core resets across waiting commands, checking that
       no refused READOUT starts a readout
   * - R24
     - The SRAM macros' typical view was derated by 10% on delays alone, with no derate on their setup and
       hold times, while the kit's own cells are about 1.4 times slower at SS and 0.7 times as fast at FF.
       An SRAM read of 218 ps typical counted as 240 ps at SS, about 120 ps short of the cells' ratio
     - serious
     - The macros' delays get 1.64 late and 0.65 early, and their setup and hold times 1.64, derived from
       the kit's register and buffer arcs at mid-table with the 5% variation on top, in the func, scan and
       flow constraints
     - ``make check-macro-derate`` in CI, seen to fail on a copy with a kinder hold derate. R11: worst
       slack into and out of each macro group in both modes at SS and FF
   * - R25
     - Both sign-off modes held ``scan_en`` constant, so its tree to 5,680 scan flops and every clock
       gate's test enable was never timed, nor the switch between shift and capture
     - serious
     - The scan mode gives ``scan_en`` the tester's 4 ns against each clock and holds only ``test_mode``.
       Its cross-clock pairs get the 10 ns cycle as a bound, and the test bypass's paths from
       ``apb_rst_n`` are listed as a test-mode crossing. The flow repairs its tree for hold
     - R11: sign-off ``slack``, ``constrained`` and ``crossings`` in the scan mode, which failed on the
       first attempt and pass now
   * - R26
     - The stitching stage picked chain ends by the synthesis tool's own register names, and fell back to
       any flop when none matched, with no message
     - minor
     - Chain ends are registers on an ungated clock whose data cone holds the domain's synchronized reset,
       found from the netlist. A chain without one stops the stage
     - Flow selftest ``chain_end``: the stage fails on a copy whose APB synchronized reset is tied off. R11
       own scan chain and shift checks
   * - R27
     - The accumulate loop's margin was no longer tracked: R09 reported only the multiply, and the far
       cells' clock and broadcast wire were never shown
     - minor
     - The loop is a path group of its own. Placement and routed reports give each cell's loop slack, the
       far cells' clock arrival and broadcast wire delay, the SLVT share inside the array and each
       interface's port slack at SS and FF
     - R11 placement and routed reports (``views/timing/``)
   * - R28
     - The clock check took the midpoint of the early and late arrivals, so the insertion that a
       neighbouring tree must match left out the 5% late derate (about 274 ps against 261)
     - minor
     - The check reports insertion and skew nominal, late and early. The 350 ps limit binds the late
       insertion and the 80 ps limit the late skew
     - R11 own clock check at SS and FF, and its selftest
   * - R29
     - The placer chose the order of pins within each edge, so bits of one bus stood apart and the unused
       activation bits among the used ones
     - minor
     - Pins are placed by query in bit order along their edges, with each stream's valid, ready and last
       beside its data and the unused bits at the far end
     - Floorplan check ``pin_sides`` in CI. R11 picture and LEF
   * - R30
     - The README's figures disagreed with the run table (within 2% against equal), its scan-mode slack
       cited no report, its CI row named an older commit, its power sentence gave 56 mW of macros as 2.5 mW
       each, the planned size was the requirements' estimate, and R10 had no record
     - minor
     - The README and the plan give the first synthesis' 36,147 cells, every figure names its run, the
       power is split by ``make power-split``, and R10 and R11 have records
     - ``runs/r10-clean-signoff.rst``, ``runs/r11-closure.rst`` and the run table
   * - R31
     - The integration notes said that M9 is the kit's top layer, so that a parent reaches the straps only
       at their ends. The kit has V9 and a Pad layer above M9
     - minor
     - The notes give both ways to reach the straps: the parent's M9 at the strap ends on the die edge, or
       Pad straps with V9 cuts anywhere along them, which the three feed points per strap stand for
     - Integration notes, Supplies
   * - R32
     - The LEF's M9 supply pins stopped 2.15 um inside the die, under an M9 obstruction over the whole die,
       so a parent could not join the straps at their ends
     - serious
     - The M9 straps and their pins run to the north and south die edges, and M9, which holds only the
       supply straps, is left out of the obstructions
     - R19 LEF and sign-off ``grid``, ``macros`` and ``drc``
   * - R33
     - Fed at the strap ends alone, the drop was 3.21% on VDD
     - serious
     - M8 and M9 are pairs of 2 um straps every 6 um, the widest the deck allows at the spacing of wide
       metal. Both feeds are run and recorded with every release
     - R19 sign-off ``ir`` at both feeds
   * - R34
     - In the scan mode the reset ports reach every register through the test bypass, but the paths were
       bounded by one functional cycle with hold dropped, and the flow bounded them by 10 ns
     - serious
     - Both resets are timed in the scan mode as the tester drives them, 4 ns against each clock, with
       setup and hold at the registers' data inputs, since no register has an asynchronous reset. The flow
       times their hold against both clocks and bounds the bypass by the 6 ns left of the cycle
     - R19 sign-off ``slack`` in the scan mode. ``make check-liberty`` finds hold arcs on both resets in the
       scan views
   * - R35
     - In the scan mode, hold between ``apb_clk`` and ``core_clk`` was dropped because the synchronizers
       cover it, though with ``test_mode`` at 1 both sides are scan flops on tester clocks. On release 1.0's
       layout the request synchronizer's first stage misses hold by 98 ps at SS once it is timed
     - serious
     - The scan mode runs both clocks as one tester clock with no exception between them. The flow gives
       the paths between the clocks a minimum delay of 0, so that its hold repair covers them
     - R19 sign-off ``slack``, ``constrained`` and ``crossings`` in the scan mode
   * - R36
     - The Liberty views came from the functional constraints alone, so ``scan_en`` and the test-mode
       paths had no arcs
     - minor
     - SS and FF views of the scan mode, written with the scan constraints, and read by
       ``make check-liberty`` with the tester's budgets
     - ``make check-liberty``, which fails on a scan view without ``scan_en``'s arcs
   * - R37
     - The README named the worst path "the row 2 column 3 accumulate loop", which starts at the
       multiply's register outside the loop group. The flow's extraction gave +34.9 ps against sign-off's
       +43.7 ps, and the ECO margins were never derived
     - minor
     - Paths are named by their group. ``make correlation`` times every endpoint on both extractions; the
       ECO margins (0 ps setup, 4 ps hold) come from the flow's worst optimism at critical endpoints, and the
       ECO repairs whenever slack falls below them
     - ``make correlation`` and its selftest, on R11 and R19
   * - R38
     - The netlist was committed in ``views/``, which the requirements exclude
     - minor
     - ``make views`` builds it, and the release record gives its checksum
     - Release record
   * - R39
     - The notes did not list what was not checked (current density, dynamic drop, antennas), and the
       layout had no decap
     - minor
     - The notes and the README list every check that was not made with its reason. Decap cells fill the
       free space of the array, the feeder and the bands beside the macros before routing, with their
       capacitance from an AC run of the kit's cell netlists
     - Integration notes, What is not checked. R19 decap count and capacitance
   * - R40
     - The don't-use list and the M5 and M6 straps were the platform's own, and the don't-use list barred
       the HB delay cells
     - minor
     - The plan derives both: the weak sizes from their delay at SS, the HB cells from the hold repair's
       needs, the M5 pitch from the shortest row segment and the M6 pitch from the macros' feed, with the
       rows' current shown to cost about 0.2 mV below M8
     - Plan, Cells and Power grid
   * - R41
     - Register instances carried the synthesis tool's cell tags into the netlist, the reports and the scan
       records, so that a script needed escapes for a ``$``
     - minor
     - A step after synthesis names each register after its RTL register and bit, and renames the proof's
       register record to match
     - ``make check-names`` and its selftest. CI equivalence on the renamed netlist
   * - R42
     - About 1,200 hold buffers sat at the SRAM inputs, because the macros' hold time took the slow factor
       (1.64, 82 ps) at FF too
     - serious
     - Each corner has its own macro derates, the setup and hold factors from the kit's flops' own
       constraints. The flow takes the FF hold time
     - ``make check-macro-derate``. R19 hold-buffer count by kind
   * - R43
     - About 880 hold buffers sat on scan inputs, because chains were ordered by place alone, across
       clock leaves
     - serious
     - Once the tree is built, each chain is ordered again by branch, leaf and place, with the same flops,
       head and end
     - R19 own scan chain and shift checks, and the hold-buffer count by kind
   * - R44
     - All 711 clock buffers were BUFx12, and the loop registers of cell (3,3) sat on leaves of different
       branches, 50 ps apart, which cost that loop 20 to 35 ps of slack
     - serious
     - The tree builder sizes each buffer for its load, and each cell's loop registers share one leaf. The
       lag buffers are added only where the launched paths keep 60 ps of setup slack
     - R19 own clock check with the 4 x 8 loop-skew table (limit 15 ps) and its selftest
   * - R45
     - The workload drew 67.4 mW against the 66.4 mW that the limits allow
     - serious
     - Fewer hold buffers and a sized clock tree
     - R19 sign-off ``goals`` and ``make power-split``
   * - R46
     - Release 1.0 had no spare cells, so no change after tape-out could be made in metal alone
     - minor
     - 31 clusters of spare cells over the feeder, array, drain and control regions, listed with the views
     - R19 ``spares.tsv`` and ``spare_clusters.tsv``, and the picture
   * - R47
     - Every signal pin of the abstract lay under a die-wide M4 or M5 obstruction, which the abstract
       writer draws over occupied layers, so a parent's router could find no access point (DRT-0073)
     - serious
     - A window round each pin, the pin plus one pitch and the layer's spacing, is cut out of the
       obstructions, with the block's other metal in reach kept covered
     - ``make check-pin-access``, which routes every pin of the abstract in a small parent. Release 1.1's
       abstract passed it, so the fault was not reproduced there; a copy with one pin moved into the
       block fails with DRT-0073
   * - R48
     - The scan constraints timed both clocks as one ideal tester clock. With ``core_clk`` 56 ps after
       ``apb_clk``, hold failed at FF from ``request_clear`` into ``act_frame_flag``
     - serious
     - The scan constraints allow ``core_clk`` 40 ps late and 100 ps early as inter-clock uncertainty,
       below what revision 2's crossing slacks permit on sign-off's extraction (50.8 and 112.2 ps)
     - ``make scan-skew`` on revision 2's layout and sign-off's SPEF, R28, and sign-off ``slack`` in
       scan mode
   * - R49
     - The hand-off constraints carried only the SS macro derates, so at FF the SRAMs' clock-to-output
       read slower and their hold time 1.6 times longer than they are
     - minor
     - One constraint file per mode and corner, each written with that corner's derates alone
     - ``make check-macro-derate`` on the views, and sign-off ``rebuilt``
   * - R50
     - The timing reports printed no ``core_clk`` or ``apb_clk`` group, so the worst setup path (+40.8 ps,
       multiply into ``exponent[9]``) and the worst hold path (+10.2 ps, drain stage 2) appeared nowhere
     - minor
     - Every group is printed, the multiply-to-loop paths have a group of their own, and the report fails
       if the design's worst setup or hold path lies in no printed group
     - ``views/timing/``, and the report script's own selftest
   * - R51
     - The documents claimed recovery and removal checks on the scan-mode resets, which meet only
       synchronous resets, and cited release 1.0 for the correlation margins. The records disagreed on
       the picture's run and on the spare count, gave one hold-buffer count without its spread, and
       named releases by tags that a clone may not carry
     - minor
     - The text says setup and hold, the figures come from revision 2's correlation run, and the records
       agree. Releases are named by commit
     - Reading of the README, the plan, the integration notes and the run records; ``make correlation``
       on revision 2 (R25)
   * - R52
     - 30 of the 31 spare flops take a gated clock, so a sticky bit on one of them would miss a
       saturation or a ``CLEAR`` in a cycle when its gate is shut
     - serious
     - The sticky bit is the free-running flop of control cluster 1, on the same ungated ``core_clk``
       leaf as the other sticky bits, so no clock pin moves and the clock tree stays frozen
     - Sign-off ``frozen`` (clock tree kept), ``equiv`` and ``rtl`` against revision 2's RTL
   * - R53
     - Taken from the exponent compare in stage 1, a saturated conversion reached the sticky bit over
       85 um and two spares and missed setup by 26.7 ps at SS
     - serious
     - The conversion is read from stage 2's lowest mantissa bit, which only a saturated conversion sets,
       in revision 2's RTL and in the mapping alike
     - R22 and R23, flow timing at SS; sign-off ``slack``
   * - R54
     - STATUS bit 5 joined the answer register behind its hold buffers, with the select straight from
       ``request_select``. In scan mode, one tester clock on both sides, hold failed by 72.3 ps at FF
     - serious
     - Bit 5 joins ahead of the answer register's hold buffers, and the select bits are taken from the
       ends of the hold-buffer chains that the other answer bits use
     - R22 to R24, flow timing; sign-off ``slack`` in scan mode
   * - R55
     - ``CLEAR`` was taken from the middle of a hold-buffer chain, which cut the skew that the scan-mode
       crossings allow from 55.9 ps to 25.0 ps
     - minor
     - ``CLEAR`` is taken at the chain's end, as the other sticky bits take it
     - ``make scan-skew`` on revision 2's layout, R24 and R25
   * - R56
     - A new register outside the scan chains would lose its stuck-at coverage, and one added to a chain
       of 805 flops would unbalance the chains
     - minor
     - The register is stitched in metal after ``nonfinite_flag``, on its own clock leaf, into chain 2,
       which grows from 804 to 805 flops
     - Own scan chain and shift checks on revision 2, with the spares in use read from the plan
   * - R57
     - The testbench stepped ``CLEAR`` two core cycles at a time across a saturating tile's slot update
       and could not show that any point met the saturation's cycle, so the rule that a saturation wins
       rested on an assertion that no run was known to exercise
     - minor
     - The sweep searches for the last ``CLEAR`` start that leaves ``SATURATED`` set, then steps one core
       cycle at a time round it, with ``apb_clk`` moved at each point so that the command reaches the
       core one cycle later. A probe bound into the register block counts the cycles in which a
       saturation meets a ``CLEAR``
     - ``make clear-cover`` (R28): two such cycles, the bit set after each and the assertion held. A run
       without the sweep fails the count, and the mutant in which ``CLEAR`` wins dies on the assertion
       and passes the testbench's own checks
   * - R58
     - Revision 2's workload run streamed eight more tiles after the throughput measurement, so its
       power averaged over a run 1.8 times longer and less active than release 1.1's
     - minor
     - The added stream runs in ``test=arith``, and the workload run is release 1.1's again
     - Sign-off ``power`` on revision 2 (R28), with the recorded figure renewed
   * - R59
     - The scan-mode skew allowed to the integrator came from the flow's extraction, the documents gave
       three correlation figures (3.3, 3.9 and up to 4 ps), and the release record said each allowance
       kept at least 13 ps where the early one kept 11.8 ps
     - minor
     - ``make scan-skew`` reads sign-off's SPEFs. The constraints and documents give one correlation
       figure, 3.9 ps of hold at the critical endpoints from R25, and the headroom of each allowance
     - ``make scan-skew`` on both layouts, R28
   * - R60
     - Revision 2's ``[frozen]`` comparison started from a DEF that the release 1.1 check did not cover,
       and the records neither named the 41 rerouted nets nor showed that the clock nets kept their wires
     - minor
     - The comparison starts from release 1.1's final DEF, whose checksum the check holds, and
       ``make rerouted-nets`` lists every rerouted net and fails if a clock net's wiring changed
     - ``make check-release-1.1`` and ``make rerouted-nets`` with its selftest, R28
   * - R61
     - The records gave two figures for the new register's setup slack (+59.0 and +59.1 ps) and for the
       spares left (422 and 453), the specification allowed ``|A|`` 24 significant bits where the
       conversion flag relies on 23, and the notes did not say that release 1.1's abstract had passed
       the pin access test
     - minor
     - One figure for each fact (+59.1 ps on the flow's extraction, +71.4 ps on sign-off's, and 422
       spares besides the 31 tie cells), the specification states the property of the lowest mantissa
       bit, and the notes call the pin windows a precaution
     - Reading of the README, the specification, the integration notes and the run records; the ECO
       plan's log
   * - R62
     - The legalizer keeps every cell outside a placement guide's group out of the guides, so the repair
       buffers that global placement put among the array's cells on the feeder's broadcast nets were
       moved up to 52 um, beyond the guides' edges. At 1.052 ns the placed layout missed by 105.3 ps with
       ideal clocks, from a feeder row register into cell (3,2)'s product
     - serious
     - Before each legalization, the 950 MHz part's flow adds every cell that stands inside a guide and
       belongs to no group to that guide's group. The 850 MHz part keeps its layout, which the repair
       after the clock tree closed
     - Placement with ideal clocks from -105.3 to +3.8 ps, largest move from 52.3 to 23.8 um (R32, R33);
       routed +35.2 ps on the flow's extraction (R35)
   * - R63
     - The functional and flow constraints bounded the core reset port and both clock-domain crossings
       with ``set_max_delay 1176``, one 850 MHz cycle, and the Liberty check built ``core_clk`` at 1,176 ps.
       The search for such figures missed two checks: the CLEAR cover took its period from revision 2's
       design file and ran only on revision 2's sources, and the four-state reset testbench fixed a
       1.176 ns ``core_clk``, with which it simulated the 950 MHz part's netlist in R35, R37 and R38
     - minor
     - Each part's period file sets ``core_clk_period``, which the constraints and the check read, and a
       constraint file read without it stops. ``make clear-cover`` and ``make check-xprop`` take the
       period from the part's design file. The port budgets, uncertainties and scan figures are absolute
       and stay as they are
     - Search of the constraints, scripts and sign-off settings, and the 850 MHz part rebuilt to its
       checksums with its views unchanged (R31); sign-off's ``sdc``, ``exceptions`` and ``clocks`` on
       the 950 MHz part (R36); ``make clear-cover`` at 1.176 ns, ``make PART=950 clear-cover`` at
       1.052 ns with two cycles in which a saturation met a ``CLEAR``, and ``make PART=950 check-xprop``
       at 1.052 ns on the final netlist, 510 samples and none unknown (R40)
   * - R64
     - At 1.052 ns a mutant that holds ``pipeline_busy`` at 0 survived, because the readout run with seed
       1 no longer writes ``READOUT`` while steps are still in the array's pipeline. No APB phase from
       0.25 to 4.75 ns brought it back. Running the test with seed 2 instead, as release 1.3 did, caught
       it by chance
     - minor
     - The readout test ends with a directed sweep: a lone tile is delivered, and ``READOUT`` is written
       one core cycle at a time across the end of the drain, each access aligned to a core edge, from 48
       cycles before the first accepted cycle to 32 after it. Every point before it must be refused and
       every later one accepted and read out exactly. The three design files run seed 1 again, in one
       list
     - ``make readout-mutant``: the mutant fails at 1.176 and 1.052 ns with seeds 1 and 2, and revision
       2's RTL passes the same four runs (R41). Sign-off ``mutants`` on revision 2, the 950 MHz part and
       revision 3 kill it (R42)
   * - R65
     - Release 1.1 has one spare flop in each cluster, on the nearest register's clock, and 30 of the 31
       are gated, so a metal change that needs a free-running register has one spare, which revision 2
       used
     - minor
     - Each of the 950 MHz part's clusters adds a flop on the nearest free-running register's clock: 33
       of its 62 spare flops are free-running, in every region. The array's clusters stand along its
       west and east edges
     - ``make PART=950 views`` spare report and own checks (R35)
   * - R66
     - The free-running spare flops widened the tree builder's own skew figure from 47.8 to 70.8 ps,
       close to the 80 ps limit
     - minor
     - None needed: over every register and SRAM clock pin with the late derate, the skew was 64.7 ps at
       SS and FF in R35, and setup and hold moved by less than 4 ps. The final layout reads 77.1 ps at
       SS, because its clock tree differs from the stitching on, and passes with 2.9 ps to spare
     - Own clock check on R35's and R37's layouts
   * - R67
     - The stitching places each chain's ``scan_in`` and ``scan_out`` over that chain's strip, and the 950
       MHz part's strips differ a little from release 1.1's, so its first routed layout had the 16 scan
       pins up to 2.0 um from release 1.1's (``scan_in[7]``), which a parent built on release 1.1's
       abstract would miss
     - serious
     - The 950 MHz part's stitching keeps the chain ends at release 1.1's positions
       (``scan_pin_positions``)
     - Comparison of every pin of the part's LEF with revision 2's: 502 of 502 equal in layer, shape and
       position (R37)
   * - R68
     - The plan's power section gave the gradient banks' share of the saving as 20.1 mW, where its own
       table gives (10.23 - 0.11) + (10.23 - 0.40) = 19.9 mW, and called every gated wire a few microns,
       where gradient bank 0's two gates stand about 16 um from their pins, west of bank 2
     - minor
     - The plan gives 19.9 mW (82% of the saving) and 2.7 to 4.5 um, 16 um for bank 0. The rest of the
       table was recomputed: 2 x 1.345 pJ x 3,570 / 3,756.2 ns = 2.557 mW a pin, 35.79 mW for the 14
       pins, 11.52 mW gated, 24.28 mW saved and 71.17 - 24.28 = 46.89 mW
     - ``workload_counts.tsv`` of ``make check-gating`` (R43) and the macro rows of ``make PART=950
       power-split`` (R37)
   * - R69
     - The saving and the prediction rest on the kit's abstract macro views, at the typical corner only,
       which charge a constant 1.345 pJ on each clock edge whatever the enables. The plan did not call
       them estimates, and its statement about production SRAMs had no source. The goal of 50.0 mW needs
       21.2 of the 24.3 mW, so it fails in a model that charges a deselected edge 13% or more of an access
       edge
     - minor
     - The plan, the integration notes and the README call the power figures estimates on the kit's
       views, give the 13% threshold, state the production SRAM's behaviour as an expectation without a
       datasheet, and say that the goal is met in the kit's model only
     - Sign-off ``power`` on revision 3 (R49) and ``make PART=rev3 power-split``. No run can give the
       silicon figure
   * - R70
     - The plan said the SRAM gates' enables keep several hundred picoseconds and cited the ``into_*``
       groups, which end at the macros' own pins. The gates' checks fall in the ``clock_gating`` group,
       whose report lists only its worst paths, none at an SRAM gate
     - minor
     - The plan gives the bound that the report supports: none of the 14 SRAM gates is among the group's
       three worst setup paths, the last of which keeps 120.3 ps at SS on the flow's extraction (R48).
       Sign-off's ``slack`` times every gate's enable at every corner
     - Sign-off ``slack`` on revision 3 (R49), ``views_rev3/timing/func_ss.rpt``
   * - R71
     - The flow reads the macros' SS hold time about 30 ps short, which the plan accepts because the SS
       hold slack at the macro inputs is large. In revision 3 the gated clocks reach the banks later, and
       the routed layout keeps +25.2 ps at SS into ``u_grad_bank1``, against +65.7 ps in the 950 MHz part,
       so a further 26 ps loss would give an SS hold miss that only sign-off sees
     - minor
     - None in the flow. Sign-off times the macros' hold with their own SS values and passes revision 3
       at SS (R49). The record gives each part's SS hold slack at the bank inputs, so that a later layout
       is compared with it
     - Sign-off ``slack`` at SS on revision 3 (R49), ``into_grad_bank_hold_ps`` in
       ``views_rev3/timing/func_ss.rpt``
   * - R72
     - The plan set the clock tree's own targets (65 ps of skew, port registers within 30 ps, 1,150 hold
       buffers), but the checks failed only at the limits (80 ps, 50 ps, 1,500), so a layout with none
       of the margin would have passed
     - minor
     - ``PART=rev3`` holds ``make check-clock-tree`` and ``make check-hold-buffers`` to the targets. The
       routed layout reads 56.0 ps, 22.5 ps and 1,042 buffers, and the clock check fails with targets of
       50 and 20 ps
     - ``make PART=rev3 own-checks`` (R48), and the same check with the tighter targets (R48)
   * - R73
     - The plan and a commit quoted runs R43 and R44, but the table of runs ended at R39 and no record
       described revision 3's runs
     - minor
     - Runs R40 to R55 are in the table of runs, with the record of revision 3's runs and the release
       record. The layout that the commit calls R44 is R48 in the table, where R44 to R47 are the trials
       before it
     - ``runs/runs.rst``, ``runs/r40-revision-3.rst``
   * - R74
     - The README and the integration notes gave revision 3 the 950 MHz part's split of its 62 spare
       flops, 29 behind clock gates and 33 free-running. A cluster's first flop takes the clock of the
       register nearest the cluster, and revision 3's placement differs, so its spare report gives 27 and
       35. A metal change that counts on a gated spare flop in the array or in the control region would
       find one fewer
     - minor
     - Both documents give each part's own split and its cause
     - The spare report of each final layout in R52 (``spare_report``, per region)
   * - R75
     - The README called revision 3's final netlist proved equal to its RTL and named sign-off's ``rtl``
       check beside the project's proof, but that check leaves 384 of its 18,251 compare points to 20,000
       random cycles, and 385 to 395 in the other parts, which the documents did not say
     - minor
     - The README lists the partial proof for every part, and the integration notes list it under what is
       not checked; the project's own proof of revision 3's final netlist, which is complete with
       ``scan_en`` at 0, runs in ``make signoff``
     - ``make PART=rev3 final-equivalence`` in R52 (``equivalence: PASS``) and sign-off's ``rtl`` notes
       in R52
   * - R76
     - The plan said that the testbench can't see a gate that lets an edge through late. The gating
       check's late-enable case (the tile SRAMs' gates behind a register) drops accesses, and the bench
       fails on it; only a gate held open passes the bench
     - minor
     - The plan says which of the two cases the bench sees, and that the gating check fails on both
     - ``make check-gating`` in R52: ``gate_open`` with ``BENCH PASS``, ``enable_late`` with ``BENCH FAIL``
   * - R77
     - An APB reset alone dropped the request and returned its select and command bits to their reset
       values at one edge, while the core's synchronizer had already sampled the request. With
       ``core_clk`` slower than about 1.3 times the frequency of ``apb_clk``, the core took it late as a
       ``STATUS`` read, and its acknowledge arrived after ``ACCESS_WAIT`` had raised the next request, which
       completed on it: a read returned another register's value, or a ``READOUT`` write ended without
       ``apb_pslverr`` and no readout ran
     - serious
     - Revision 3 from release 1.5: the reset raises a flush, which the core returns three edges after its
       request synchronizer has seen it, and no request rises and the select and command bits hold until
       the flush has fallen. Revisions 1 and 2 and release 1.4's revision 3 keep the fault, which the
       specification gives (*Dammam-WGE interface*, section Revisions)
     - Run ``test=apb_reset`` of revision 3's testbench, 216 reset points at ``core_clk`` 5.003 and
       20.011 ns with ``READOUT`` writes, reads and reads held through the reset, and ``make
       check-apb-reset``, which fails on revision 3's RTL without the mend
   * - R78
     - A first mend kept a raised request through the APB reset until the core answered it, but dropped it
       at once while the APB side saw the core in reset, since nothing else gave the request a known value
       at power-up in a four-state simulation. A core reset that ended as the APB reset began let the core
       take the dropped request after leaving reset, and its answer completed the next read. The same
       overlap of the resets fails revision 2's register block
     - serious
     - The flush replaced that mend. It starts from a reset value, so it needs no exception, and it runs
       through a core reset
     - ``make check-crossing-resets``: a testbench of the register block alone sweeps both resets across a
       waiting read at nine ``core_clk`` periods, and revision 2's block must fail it
   * - R79
     - A requester that drops ``apb_psel`` as ``apb_rst_n`` falls, in the cycle after its read was answered,
       finds the answer on ``apb_prdata`` with ``apb_pready`` high until the block sees the reset, against
       the rule that ``apb_prdata`` is 0 outside a completing read
     - minor
     - No change to the RTL, since the requester is itself in reset. The specification gives the exception
       (Registers), and the testbench's requester lets go at the edge at which the block sees the reset
     - Seen in a trial of the crossing sweep with the requester letting go at the fall; no committed test
   * - R80
     - Revision 3's first layout with the mend put the SRAM clock pins up to 53 ps after the registers'
       mean, for 71.3 ps of skew against the target of 65 ps and 1,588 hold buffers against 1,150,
       because an SRAM feed climbed the tree only while its pins came later than the latest register
     - minor
     - A feed climbs up to three levels while its pins come more than 15 ps after the mean, and the latest
       leaves are fed one level up where their capture slack allows (*Dammam-WGE implementation plan*,
       section Revision 3)
     - ``make PART=rev3 own-checks`` on R57 to R64
   * - R81
     - In revision 3 every APB reset raised the flush and any return of it ended the flush. A second reset
       that fell while the first flush's return was still high had its flush ended by that return at the
       first edge after the reset, so accesses raised requests in the gap, and a third reset dropped one
       that the core then took and answered late. With ``core_clk`` at 7 or 10 ns against a 5 ns
       ``apb_clk``, a read after the third reset returned another register's value, or a ``READOUT`` write
       ended without ``apb_pslverr`` and no readout ran
     - serious
     - The flush is a four-phase handshake of its own from release 1.6: a reset raises it only while its
       return reads 0 and keeps a running one up, and it falls only on its return out of reset
       (*Dammam-WGE implementation plan*, section Revision 3). Release 1.5's revision 3 keeps the fault,
       which the specification gives (*Dammam-WGE interface*, section Revisions)
     - Run ``test=apb_reset_bursts`` of revision 3's testbench and the resets in quick succession of
       ``make check-crossing-resets``, both of which fail on release 1.5's crossing; ``make
       check-apb-reset`` runs the first on both
   * - R82
     - Revision 3's first layout with the handshake (R68), made with release 1.5's settings, had 75.4 ps of
       skew against the target of 65 ps. Three climbs of the SRAM feeds left the routed SRAM pins 33 ps
       ahead of the registers' mean, since the placement's wires read them up to 54 ps later than the
       routing does, and row 3's leaves came 32 ps after it
     - minor
     - The timing ECO moves each SRAM pin or leaf that the routed wires leave more than 25 ps from the
       mean by one stage, where the setup slack allows, and routes the moved nets again
     - ``make PART=rev3 own-checks`` on R68 to R70, and sign-off ``clocks`` and ``slack`` in R71
