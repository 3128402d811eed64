--- a/tb/dammam_wge_tb.sv
+++ b/tb/dammam_wge_tb.sv
@@ -1551,6 +1551,527 @@
     wait_cycles(300);
     readout_exact();
     wait_cycles(300);
+
+    // Sweep APB resets with a slow core, alone and in quick succession
+    apb_reset_crossing();
+    apb_reset_bursts();
+  endtask
+
+  // Kinds of point and core_clk phases of the crossing sweep
+  localparam int CROSSING_READOUT = 0;
+  localparam int CROSSING_HELD = 1;
+  localparam int CROSSING_READ = 2;
+  localparam int CROSSING_KINDS = 3;
+  localparam int CROSSING_PHASES = 4;
+
+  // APB access that allows for a core_clk much slower than apb_clk. Unless it holds the access through an
+  // APB reset, the requester lets go at the edge at which the block sees the reset, as apb_transfer does.
+  // Letting go at the fall would leave an answer that has just arrived on apb_prdata with apb_psel low.
+  task automatic crossing_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                   input bit hold, input string point, output apb_result_t result);
+    int stalled = 0;
+    int limit = APB_WAIT_LIMIT + int'($ceil(16.0 * core_period / apb_period));
+    string access = "read";
+    result.data = 32'h0;
+    result.error = 1'b0;
+    result.waits = 0;
+    result.abandoned = 1'b0;
+    result.in_reset = 1'b0;
+    result.fall_edge = -1;
+    result.rise_edge = -1;
+    if ($realtime != apb_free_at) begin
+      @(posedge apb_clk);
+      #(APB_SKEW);
+    end
+
+    // Setup and access phases
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write ? data : 32'h0;
+    apb_pstrb = write ? 4'hF : 4'h0;
+    result.start_time = $realtime;
+    result.in_reset = apb_in_reset();
+    @(posedge apb_clk);
+    #(APB_SKEW);
+    apb_penable = 1'b1;
+
+    // Wait for apb_pready
+    forever begin
+      @(posedge apb_clk);
+      if (apb_pready) begin
+        result.data = apb_prdata;
+        result.error = apb_pslverr;
+        break;
+      end
+      if (!hold && apb_fall_at > result.start_time && apb_fall_edge() >= 2 && !result.in_reset) begin
+        result.abandoned = 1'b1;
+        break;
+      end
+      result.waits++;
+      if (!apb_held() && !apb_in_reset()) stalled++;
+      if (stalled > limit) begin
+        if (write) access = "write";
+        fail($sformatf("%s: %s of %s hangs", point, access, register_name(address)));
+        result.abandoned = 1'b1;
+        break;
+      end
+    end
+    result.end_time = $realtime;
+    #(APB_SKEW);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwdata = 32'h0;
+    apb_free_at = $realtime;
+  endtask
+
+  // Place the next apb_clk edge a given phase after a core_clk edge
+  task automatic crossing_align(real phase);
+    @(posedge core_clk);
+    align_apb_edge($realtime + $ceil(2.0 * apb_period / core_period) * core_period + phase);
+  endtask
+
+  // Time TILES after STATUS, from the edge that begins its setup phase to the edge that completes it
+  task automatic crossing_span(output real span);
+    apb_result_t first;
+    apb_result_t second;
+    string point = $sformatf("core_clk %0.3f ns, no APB reset", core_period);
+    span = 0.0;
+    for (int j = 0; j < CROSSING_PHASES; j++) begin
+      crossing_align((j + 0.5) * core_period / CROSSING_PHASES);
+      crossing_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, point, first);
+      crossing_transfer(1'b0, REG_TILES, 32'h0, 1'b0, point, second);
+      if (first.error || !status_matches(first.data, idle_value(REG_STATUS)) || second.error ||
+          second.data !== idle_value(REG_TILES))
+        fail($sformatf("%s: STATUS %h, pslverr %0b, then TILES %h, pslverr %0b; expected %h and %h", point,
+                       first.data, first.error, second.data, second.error, idle_value(REG_STATUS),
+                       idle_value(REG_TILES)));
+      if (second.end_time - first.end_time > span) span = second.end_time - first.end_time;
+    end
+  endtask
+
+  // Write READOUT to the idle engine and expect one full readout. The readout streams at the part's own
+  // core_clk to keep the run short, which is safe because the command has crossed once the write completes.
+  task automatic crossing_readout(string point, real nominal_period);
+    apb_result_t result;
+    real slow_period = core_period;
+    int waited = 0;
+
+    snapshot = bank.copy();
+    readout_beat = 0;
+    readout_pending = 1'b1;
+    outside_reported = 1'b0;
+    crossing_transfer(1'b1, REG_COMMAND, 32'h1, 1'b0, point, result);
+    readout_pending = 1'b0;
+    if (result.abandoned) return;
+    if (result.error) begin
+      fail($sformatf("%s: READOUT written after it was refused with the engine idle", point));
+      return;
+    end
+
+    // Check the readout
+    readout_running = readout_beat < readout_beats;
+    @(posedge core_clk);
+    core_period = nominal_period;
+    while (readout_running && readout_beat == 0 && waited < 64) begin
+      @(core_tick);
+      waited++;
+    end
+    if (readout_beat == 0) begin
+      fail($sformatf("%s: READOUT written after it completed with pslverr 0, but no gradient beat followed in %0d core cycles",
+                     point, waited));
+      readout_running = 1'b0;
+    end else begin
+      finish_readout();
+      repeat (32) begin
+        @(core_tick);
+        if (grad_tvalid) begin
+          fail($sformatf("%s: a second readout followed the READOUT written after it", point));
+          break;
+        end
+      end
+    end
+    @(posedge core_clk);
+    core_period = slow_period;
+  endtask
+
+  // APB reset across the second of two core reads that follow each other at once, falling a given time
+  // after the edge that begins the second read's setup phase. A requester that is reset with the block
+  // reads TILES second and starts a READOUT write or an ACC_CYCLES read at the first edge after
+  // apb_rst_n rises. One that holds its read through the reset reads the other counter at once after it.
+  task automatic crossing_point(int kind, logic [11:0] address, int width, real offset, real phase,
+                                real nominal_period, output byte outcome);
+    apb_result_t first;
+    apb_result_t second;
+    apb_result_t next;
+    bit hold = kind == CROSSING_HELD;
+    logic [11:0] next_address = address == REG_TILES ? REG_ACC_CYCLES : REG_TILES;
+    int errors = failures;
+    string point = $sformatf("core_clk %0.3f ns, APB reset of %0d cycles %0.3f ns into the %s read", core_period,
+                             width, offset, register_name(address));
+
+    if (hold) point = {point, " held through it"};
+    crossing_align(phase);
+    crossing_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, point, first);
+    if (first.abandoned || first.error || !status_matches(first.data, idle_value(REG_STATUS)))
+      fail($sformatf("%s: STATUS ahead of it returned %h, pslverr %0b, expected %h", point, first.data, first.error,
+                     idle_value(REG_STATUS)));
+
+    // Drop apb_rst_n across the second read
+    fork
+      crossing_transfer(1'b0, address, 32'h0, hold, point, second);
+      begin
+        apb_reset_at(first.end_time + offset - $realtime);
+        #(width * apb_period);
+        apb_rst_n = 1'b1;
+      end
+    join
+    if (!second.abandoned && (second.error || second.data !== idle_value(address)))
+      fail($sformatf("%s: it returned %h, pslverr %0b, expected %h", point, second.data, second.error,
+                     idle_value(address)));
+
+    // Start the next access
+    if (kind == CROSSING_READOUT) begin
+      crossing_readout(point, nominal_period);
+    end else begin
+      crossing_transfer(1'b0, next_address, 32'h0, 1'b0, point, next);
+      if (!next.abandoned && (next.error || next.data !== idle_value(next_address)))
+        fail($sformatf("%s: the %s read after it returned %h, pslverr %0b, expected %h", point,
+                       register_name(next_address), next.data, next.error, idle_value(next_address)));
+    end
+
+    // Name the outcome
+    if (failures != errors) outcome = "x";
+    else if (second.abandoned) outcome = "a";
+    else if (second.end_time > first.end_time + offset) outcome = "h";
+    else outcome = "c";
+  endtask
+
+  // Sweep the fall from the second read's setup phase to a cycle past its end, in thirds of an apb_clk
+  // cycle, so that each kind of point meets every edge of the read. The core_clk phase steps through four
+  // quarters of its cycle, so that each kind also meets every phase within four apb_clk cycles.
+  task automatic crossing_sweep(int width, real span, real nominal_period, inout int checked);
+    real step = apb_period / CROSSING_KINDS;
+    int points = int'($ceil((span + apb_period) / step));
+    int passed = 0;
+    int kind;
+    logic [11:0] address;
+    byte outcome;
+    string outcomes = "";
+
+    for (int k = 0; k < points; k++) begin
+      kind = k % CROSSING_KINDS;
+      address = kind == CROSSING_HELD && k / CROSSING_KINDS % 2 == 1 ? REG_ACC_CYCLES : REG_TILES;
+      crossing_point(kind, address, width, (k + 0.5) * step,
+                     (k % CROSSING_PHASES + 0.5) * core_period / CROSSING_PHASES, nominal_period, outcome);
+      if (outcome != "x") passed++;
+      outcomes = {outcomes, string'(outcome)};
+    end
+    checked += points;
+    $display("[%t] APB reset of %0d cycles across TILES or ACC_CYCLES after STATUS, core_clk %0.3f ns: %0d of %0d falls from %0.3f to %0.3f ns passed",
+             $realtime, width, core_period, passed, points, 0.5 * step, (points - 0.5) * step);
+    $display("[%t] outcomes by fall, READOUT, held read and ACC_CYCLES in turn (a abandoned, h held or answered after the fall, c answered before it, x wrong): %s",
+             $realtime, outcomes);
+  endtask
+
+  // APB resets across a core read with core_clk about as fast as apb_clk and four times slower. The
+  // periods are a little off so that the two clocks drift apart within a point.
+  task automatic apb_reset_crossing();
+    real nominal_period = core_period;
+    real periods [2] = '{5.003, 20.011};
+    real span;
+    int checked = 0;
+    int readouts_before = readouts_done;
+
+    // Start idle with grad_tready at 1
+    grad_stall = 0;
+    grad_hold = 1'b0;
+    wait_idle();
+    if (idle_value(REG_STATUS) == idle_value(REG_TILES) || idle_value(REG_STATUS) == idle_value(REG_ACC_CYCLES) ||
+        idle_value(REG_TILES) == idle_value(REG_ACC_CYCLES))
+      fail($sformatf("STATUS %h, TILES %h and ACC_CYCLES %h must differ for the crossing sweep",
+                     idle_value(REG_STATUS), idle_value(REG_TILES), idle_value(REG_ACC_CYCLES)));
+
+    // Sweep at both core periods
+    foreach (periods[i]) begin
+      set_core_period(periods[i]);
+      crossing_span(span);
+      $display("[%t] TILES read after STATUS takes up to %0.3f ns from its setup edge with core_clk at %0.3f ns",
+               $realtime, span, core_period);
+      for (int width = 2; width <= 3; width++) crossing_sweep(width, span, nominal_period, checked);
+    end
+    set_core_period(nominal_period);
+    wait_idle();
+    $display("[%t] APB reset crossing: %0d points checked, %0d readouts after a reset", $realtime, checked,
+             readouts_done - readouts_before);
+  endtask
+
+  // Access pairs and core_clk phases of the burst sweep. The first access of a pair starts after the
+  // second reset of a burst and the other after the third.
+  localparam int BURST_READS = 0;
+  localparam int BURST_CLEAR_READOUT = 1;
+  localparam int BURST_READ_READOUT = 2;
+  localparam int BURST_CLEAR_READ = 3;
+  localparam int BURST_PHASES = 5;
+
+  // Take the pairs in this order. Only two in eight write READOUT, because each readout takes about as long
+  // as a trial.
+  localparam int BURST_ORDER [8] = '{BURST_READS, BURST_CLEAR_READ, BURST_READ_READOUT, BURST_READS,
+                                     BURST_CLEAR_READ, BURST_CLEAR_READOUT, BURST_READS, BURST_CLEAR_READ};
+  localparam int BURST_ROUNDS = 2;
+  localparam real BURST_FALL_DELAY = 1.1;
+
+  // APB resets of the running burst that have risen again
+  int burst_rises = 0;
+
+  // APB access of a requester that is reset with the block. It lets go at the edge at which the block
+  // sees a reset that falls after the access began, as crossing_transfer does, and its watchdog allows
+  // for the flush after a reset.
+  task automatic burst_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                input string point, output apb_result_t result);
+    int stalled = 0;
+    int limit = APB_WAIT_LIMIT + int'($ceil(40.0 * core_period / apb_period));
+    result.data = 32'h0;
+    result.error = 1'b0;
+    result.waits = 0;
+    result.abandoned = 1'b0;
+    result.in_reset = 1'b0;
+    result.fall_edge = -1;
+    result.rise_edge = -1;
+    if ($realtime != apb_free_at) begin
+      @(posedge apb_clk);
+      #(APB_SKEW);
+    end
+
+    // Setup and access phases
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write ? data : 32'h0;
+    apb_pstrb = write ? 4'hF : 4'h0;
+    result.start_time = $realtime;
+    result.in_reset = apb_in_reset();
+    @(posedge apb_clk);
+    #(APB_SKEW);
+    apb_penable = 1'b1;
+
+    // Wait for apb_pready
+    forever begin
+      @(posedge apb_clk);
+      if (apb_pready) begin
+        result.data = apb_prdata;
+        result.error = apb_pslverr;
+        break;
+      end
+      if (apb_fall_at > result.start_time && apb_fall_edge() >= 2) begin
+        result.abandoned = 1'b1;
+        break;
+      end
+      result.waits++;
+      if (!apb_held() && !apb_in_reset()) stalled++;
+      if (stalled > limit) begin
+        fail($sformatf("%s: %s of %s hangs", point, write ? "write" : "read", register_name(address)));
+        result.abandoned = 1'b1;
+        break;
+      end
+    end
+    result.end_time = $realtime;
+    #(APB_SKEW);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwdata = 32'h0;
+    apb_free_at = $realtime;
+  endtask
+
+  function automatic string burst_access(bit command, logic [11:0] address, logic [31:0] data);
+    if (!command) return $sformatf("%s read", register_name(address));
+    return data[0] ? "READOUT" : "CLEAR";
+  endfunction
+
+  // Run one access of the burst and check it unless the next reset abandoned it. A read returns its own
+  // register's value, and a CLEAR or READOUT to the idle engine completes with pslverr 0.
+  task automatic burst_access_check(bit command, logic [11:0] address, logic [31:0] data, string point,
+                                    string when, output apb_result_t result);
+    string access = burst_access(command, address, data);
+    logic [31:0] expected = command ? 32'h0 : idle_value(address);
+    logic [31:0] care = register_care(address);
+
+    burst_transfer(command, address, data, point, result);
+    if (result.abandoned) return;
+    if (command && result.error)
+      fail($sformatf("%s: the %s %s completed with pslverr 1 on the idle engine", point, access, when));
+    if (!command && (result.error || (result.data & care) !== (expected & care)))
+      fail($sformatf("%s: the %s %s returned %h, pslverr %0b, expected %h", point, access, when, result.data,
+                     result.error, expected));
+  endtask
+
+  // Expect one full readout after a READOUT that completed with pslverr 0. The readout streams at the
+  // part's own core_clk to keep the run short.
+  task automatic burst_readout(string point, real nominal_period);
+    real slow_period = core_period;
+    int waited = 0;
+
+    readout_running = readout_beat < readout_beats;
+    @(posedge core_clk);
+    core_period = nominal_period;
+    while (readout_running && readout_beat == 0 && waited < 64) begin
+      @(core_tick);
+      waited++;
+    end
+    if (readout_beat == 0) begin
+      fail($sformatf("%s: the READOUT after the third reset completed with pslverr 0, but no gradient beat followed in %0d core cycles",
+                     point, waited));
+      readout_running = 1'b0;
+    end else begin
+      finish_readout();
+      repeat (32) begin
+        @(core_tick);
+        if (grad_tvalid) begin
+          fail($sformatf("%s: a second readout followed the READOUT after the third reset", point));
+          break;
+        end
+      end
+    end
+    @(posedge core_clk);
+    core_period = slow_period;
+  endtask
+
+  // Three APB resets of two apb_clk cycles, the second falling gap2 and the third gap3 apb_clk cycles after
+  // the one before. A read waits for the core as the first falls. The requester is reset with the block
+  // and starts its next access at the first edge after each rise: a read or nothing after the first, a
+  // core read or a CLEAR after the second, and a read of another register or a READOUT after the third.
+  task automatic burst_trial(int trial, int gap2, int gap3, real phase, real nominal_period, output byte outcome);
+    logic [11:0] reads [3] = '{REG_STATUS, REG_TILES, REG_ACC_CYCLES};
+    int kind = BURST_ORDER[trial % 8];
+    bit between = trial / 8 % 2 == 1;
+    bit first_command = kind == BURST_CLEAR_READOUT || kind == BURST_CLEAR_READ;
+    bit second_command = kind == BURST_CLEAR_READOUT || kind == BURST_READ_READOUT;
+    logic [11:0] waiting_address = reads[(trial + 2) % 3];
+    logic [11:0] first_address = first_command ? REG_COMMAND : reads[trial % 3];
+    logic [11:0] second_address = second_command ? REG_COMMAND : reads[(trial + 1 + trial / 3 % 2) % 3];
+    logic [31:0] first_data = first_command ? 32'h2 : 32'h0;
+    logic [31:0] second_data = second_command ? 32'h1 : 32'h0;
+    int errors = failures;
+    apb_result_t ahead;
+    apb_result_t waiting;
+    apb_result_t middle;
+    apb_result_t first;
+    apb_result_t second;
+    real first_fall;
+    real second_fall;
+    string point = $sformatf("core_clk %0.3f ns, APB resets %0d and %0d apb_clk cycles apart, phase %0.3f ns, %s after the second and %s after the third",
+                             core_period, gap2, gap3, phase, burst_access(first_command, first_address, first_data),
+                             burst_access(second_command, second_address, second_data));
+
+    crossing_align(phase);
+    burst_transfer(1'b0, REG_STATUS, 32'h0, point, ahead);
+    if (ahead.abandoned || ahead.error || !status_matches(ahead.data, idle_value(REG_STATUS)))
+      fail($sformatf("%s: STATUS ahead of the resets returned %h, pslverr %0b, expected %h", point, ahead.data,
+                     ahead.error, idle_value(REG_STATUS)));
+
+    burst_rises = 0;
+    fork
+      // Requester
+      begin
+        burst_access_check(1'b0, waiting_address, 32'h0, point, "that waits as the first reset falls", waiting);
+        wait (burst_rises == 1);
+        if (between)
+          burst_access_check(1'b0, waiting_address, 32'h0, point, "after the first reset", middle);
+        wait (burst_rises == 2);
+        burst_access_check(first_command, first_address, first_data, point, "after the second reset", first);
+        wait (burst_rises == 3);
+        if (second_command) begin
+          snapshot = bank.copy();
+          readout_beat = 0;
+          readout_pending = 1'b1;
+          outside_reported = 1'b0;
+        end
+        burst_access_check(second_command, second_address, second_data, point, "after the third reset", second);
+        readout_pending = 1'b0;
+        if (second_command && !second.abandoned && !second.error) burst_readout(point, nominal_period);
+      end
+
+      // Resets, the first just after the edge that follows the one that samples the waiting read's setup phase
+      begin
+        repeat (2) @(posedge apb_clk);
+        apb_reset_at(BURST_FALL_DELAY);
+        first_fall = $realtime;
+        #(2.0 * apb_period) apb_rst_n = 1'b1;
+        burst_rises++;
+        apb_reset_at(first_fall + gap2 * apb_period - $realtime);
+        second_fall = $realtime;
+        #(2.0 * apb_period) apb_rst_n = 1'b1;
+        burst_rises++;
+        apb_reset_at(second_fall + gap3 * apb_period - $realtime);
+        #(2.0 * apb_period) apb_rst_n = 1'b1;
+        burst_rises++;
+      end
+    join
+
+    if (failures != errors) outcome = "x";
+    else if (first.abandoned) outcome = "a";
+    else outcome = "c";
+  endtask
+
+  // Sweep both gaps at one core_clk period, stepping the phase of core_clk and the accesses from trial to
+  // trial
+  task automatic burst_sweep(real period, real nominal_period, inout int checked);
+    int trial = 0;
+    int passed = 0;
+    byte outcome;
+    string outcomes = "";
+
+    set_core_period(period);
+    for (int round = 0; round < BURST_ROUNDS; round++) begin
+      for (int gap2 = 12; gap2 <= 20; gap2++) begin
+        for (int gap3 = 6; gap3 <= 14; gap3++) begin
+          burst_trial(trial, gap2, gap3, (trial % BURST_PHASES + 0.5) * core_period / BURST_PHASES, nominal_period,
+                      outcome);
+          if (outcome != "x") passed++;
+          outcomes = {outcomes, string'(outcome)};
+          trial++;
+        end
+      end
+    end
+    checked += trial;
+    $display("[%t] APB reset bursts, core_clk %0.3f ns: %0d of %0d trials passed, resets 12 to 20 and 6 to 14 apb_clk cycles apart",
+             $realtime, core_period, passed, trial);
+    $display("[%t] outcomes by round and gaps, the gap to the third reset in the inner loop (a first access abandoned, c completed, x wrong): %s",
+             $realtime, outcomes);
+  endtask
+
+  // Leave the engine idle after two tiles, and sweep resets in quick succession
+  task automatic test_apb_reset_bursts();
+    queue_random(0);
+    queue_random(1);
+    wait_delivered();
+    apb_reset_bursts();
+  endtask
+
+  // APB resets in quick succession, with core_clk at about 7 and 10 ns, from the idle engine with its sticky
+  // bits cleared. The periods are a little off, so that the phase of the clocks also drifts within a trial.
+  task automatic apb_reset_bursts();
+    real nominal_period = core_period;
+    real periods [2] = '{7.001, 10.007};
+    int checked = 0;
+    int readouts_before;
+
+    wait_idle();
+    clear_sticky();
+    wait_idle();
+    if (idle_value(REG_STATUS) == idle_value(REG_TILES) || idle_value(REG_STATUS) == idle_value(REG_ACC_CYCLES) ||
+        idle_value(REG_TILES) == idle_value(REG_ACC_CYCLES) || idle_value(REG_STATUS) == 32'h0)
+      fail($sformatf("STATUS %h, TILES %h and ACC_CYCLES %h must differ from each other and from 0",
+                     idle_value(REG_STATUS), idle_value(REG_TILES), idle_value(REG_ACC_CYCLES)));
+    readouts_before = readouts_done;
+
+    foreach (periods[i]) burst_sweep(periods[i], nominal_period, checked);
+    set_core_period(nominal_period);
+    wait_idle();
+    $display("[%t] APB reset bursts: %0d points checked, %0d readouts after a reset", $realtime, checked,
+             readouts_done - readouts_before);
   endtask
 
   // Core register reads across a core reset
@@ -2446,6 +2967,7 @@
       "stalls": test_stalls();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
+      "apb_reset_bursts": test_apb_reset_bursts();
       "reset_reads": test_reset_reads();
       "errors": test_errors();
       "arith": test_arith();
