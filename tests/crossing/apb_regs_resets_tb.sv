// Both resets across the register crossing

`timescale 1ns/1ps

module apb_regs_resets_tb;

  // Drive the bus 0.05 ns after an edge, ahead of a reset that falls 0.1 ns after the same edge, so that
  // the reset always finds the access it abandons
  localparam real APB_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.05;
  localparam real RESET_DELAY = 0.1;
  localparam real STEP = 1.25;
  localparam real MIN_SPAN = 30.0;
  localparam int SHOWN_FAILURES = 10;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TILES_ADDRESS = 12'h010;
  localparam logic [11:0] ACC_CYCLES_ADDRESS = 12'h014;
  localparam logic [31:0] STATUS_VALUE = 32'h0000_0008;
  localparam logic [31:0] TILES_VALUE = 32'd2;
  localparam logic [31:0] ACC_CYCLES_VALUE = 32'd512;

  logic        apb_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        enable;
  logic        readout_start;

  real core_periods[$];
  real core_period = 5.0;
  real core_low = 2.5;
  real core_high = 2.5;
  bit  core_clock_on = 1'b0;
  real watchdog = 400.0;

  int points = 0;
  int wrong = 0;
  int refused = 0;
  int hangs = 0;
  int cut = 0;
  int shown = 0;
  int total_points = 0;
  int total_wrong = 0;
  int total_hangs = 0;
  int total_refused = 0;
  int periods_run = 0;
  int setup_failures = 0;

  // Burst sweeps, by kind: counts of the running period and totals
  localparam int QUICK = 0;
  localparam int MIXED = 1;
  localparam int QUIET_READS = 48;
  int burst_points [2] = '{0, 0};
  int burst_wrong [2] = '{0, 0};
  int burst_refused [2] = '{0, 0};
  int burst_hangs [2] = '{0, 0};
  int total_burst_points [2] = '{0, 0};
  int total_burst_wrong [2] = '{0, 0};
  int total_burst_refused [2] = '{0, 0};
  int total_burst_hangs [2] = '{0, 0};
  string burst_names [2] = '{"APB resets in quick succession", "APB and core resets mixed"};

  // State that the requester and the resets of a burst trial share
  int      apb_rises = 0;
  bit      resets_over = 1'b0;
  realtime last_apb_rise = 0.0;
  realtime settled_at = 0.0;
  realtime core_fall_at = -1.0;
  realtime refusal_end = -1.0;

  wge_apb_regs dut (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'hf),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .enable          (enable),
    .nonfinite       (1'b0),
    .act_frame_error (1'b0),
    .err_frame_error (1'b0),
    .saturated       (1'b0),
    .idle            (1'b1),
    .readout_busy    (1'b0),
    .tiles           (TILES_VALUE),
    .acc_cycles      (ACC_CYCLES_VALUE),
    .readout_start   (readout_start)
  );

  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Run the core clock from its low phase. A start at a multiple of the APB period then gives the
  // same phase as a run that starts at time 0 with that period. At 5 and 10 ns its edges meet those of
  // apb_clk, so every synchronizer takes its input an edge late.
  always begin
    wait (core_clock_on);
    #(core_low) core_clk = 1'b1;
    #(core_high) core_clk = 1'b0;
  end

  // Drop the access when the APB reset falls, as a requester reset with the block does
  always @(negedge apb_rst_n) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  function automatic longint to_ps(real value);
    return longint'(value * 1000.0);
  endfunction

  function automatic string describe(logic error, logic [31:0] data);
    if (error) return $sformatf("pslverr 1, prdata %h", data);
    return $sformatf("prdata %h", data);
  endfunction

  function automatic string value_name(logic [31:0] data);
    if (data === STATUS_VALUE) return ", the value of STATUS";
    if (data === TILES_VALUE) return ", the value of TILES";
    if (data === ACC_CYCLES_VALUE) return ", the value of ACC_CYCLES";
    return "";
  endfunction

  // Stop the core clock and start it again at the next multiple of the APB period with a new period
  task automatic restart_core_clock(real period);
    longint period_ps;
    longint now_ps;

    core_clock_on = 1'b0;
    #(core_low + core_high + 0.01);
    now_ps = to_ps($realtime);
    #(((now_ps / 5000 + 1) * 5000 - now_ps) / 1000.0);
    period_ps = to_ps(period);
    core_low = (period_ps / 2) / 1000.0;
    core_high = (period_ps - period_ps / 2) / 1000.0;
    core_period = period;
    core_clock_on = 1'b1;
  endtask

  // Assert both resets, each just after an edge of its own clock, and release them after some cycles
  task automatic assert_resets();
    fork
      if (apb_rst_n) begin
        @(posedge apb_clk);
        #(RESET_DELAY) apb_rst_n = 1'b0;
      end
      if (core_rst_n && core_clock_on) begin
        @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b0;
      end
    join
  endtask

  task automatic release_resets(int cycles);
    fork
      begin
        repeat (cycles) @(posedge apb_clk);
        #(RESET_DELAY) apb_rst_n = 1'b1;
      end
      begin
        repeat (cycles) @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic settle();
    repeat (12) @(posedge core_clk);
    repeat (8) @(posedge apb_clk);
  endtask

  // Run a read whose setup phase starts now, until it completes or the watchdog ends it. The bus is
  // left as it is at the completing edge, so that the caller can go on with another access at once.
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic error,
                               output bit hung);
    realtime limit;

    limit = $realtime + watchdog;
    data = 32'd0;
    error = 1'b0;
    hung = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge apb_clk);
    #(DRIVE_DELAY) penable = 1'b1;
    while ($realtime < limit) begin
      @(posedge apb_clk);
      if (pready) begin
        data = prdata;
        error = pslverr;
        hung = 1'b0;
        break;
      end
    end
  endtask

  task automatic idle_bus();
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Bring the block back after a hang
  task automatic recover();
    assert_resets();
    release_resets(4);
    settle();
  endtask

  function automatic void report_failure(string message);
    if (shown < SHOWN_FAILURES) $display("[%t] error: core_clk %0.3f ns, %s", $realtime, core_period, message);
    if (shown == SHOWN_FAILURES) $display("[%t] further failures at core_clk %0.3f ns are counted only",
                                          $realtime, core_period);
    shown++;
  endfunction

  // Read STATUS, then TILES at once, and cut the TILES read with the resets. The offsets count from
  // the edge that completes STATUS, and each reset falls just after the first edge of its own clock
  // past its offset. A core_cycles of 0 leaves the core reset out.
  task automatic run_trial(real apb_offset, int apb_cycles, real core_offset, int core_cycles, int gap);
    logic [31:0] data;
    logic        error;
    bit          hung;
    realtime     start;
    realtime     apb_fall;
    realtime     core_fall;
    bit          cut_done;
    logic [31:0] cut_data;
    logic        cut_error;
    string       where;

    @(posedge apb_clk);
    #(DRIVE_DELAY);
    read_register(STATUS_ADDRESS, data, error, hung);
    if (hung || error || data !== STATUS_VALUE) begin
      points++;
      if (hung) hangs++;
      else wrong++;
      report_failure($sformatf("STATUS before the trial %s", hung ? "hangs" : describe(error, data)));
      recover();
      return;
    end
    start = $realtime;
    apb_fall = 0.0;
    core_fall = 0.0;
    cut_done = 1'b0;
    cut_data = 32'd0;
    cut_error = 1'b0;

    fork
      begin
        #(DRIVE_DELAY);
        paddr = TILES_ADDRESS;
        penable = 1'b0;
        @(posedge apb_clk);
        if (psel) begin
          #(DRIVE_DELAY) penable = 1'b1;
          while (psel) begin
            @(posedge apb_clk);
            if (psel && pready) begin
              cut_done = 1'b1;
              cut_data = prdata;
              cut_error = pslverr;
              idle_bus();
            end
          end
        end
      end

      begin
        #(apb_offset + 0.01);
        @(posedge apb_clk);
        #(RESET_DELAY) apb_rst_n = 1'b0;
        apb_fall = $realtime - start;
        repeat (apb_cycles) @(posedge apb_clk);
        #(RESET_DELAY) apb_rst_n = 1'b1;
      end

      if (core_cycles > 0) begin
        #(core_offset + 0.01);
        @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b0;
        core_fall = $realtime - start;
        repeat (core_cycles) @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b1;
      end
    join
    if (!cut_done) cut++;

    repeat (gap) @(posedge apb_clk);
    #(DRIVE_DELAY);
    read_register(ACC_CYCLES_ADDRESS, data, error, hung);
    if (!hung) idle_bus();

    points++;
    where = $sformatf("APB reset of %0d cycles at +%0.3f ns", apb_cycles, apb_fall);
    if (core_cycles > 0)
      where = $sformatf("%s, core reset of %0d cycles at +%0.3f ns", where, core_cycles, core_fall);
    where = $sformatf("%s from the end of STATUS, TILES %s, ACC_CYCLES set up after edge %0d past the resets",
                      where, cut_done ? describe(cut_error, cut_data) : "abandoned", gap);
    if (hung) begin
      hangs++;
      report_failure($sformatf("%s: ACC_CYCLES hangs", where));
      recover();
      return;
    end

    if (error && core_cycles > 0) begin
      refused++;
    end else if (error) begin
      wrong++;
      report_failure($sformatf("%s: ACC_CYCLES refused with no core reset", where));
    end else if (data !== ACC_CYCLES_VALUE) begin
      wrong++;
      report_failure($sformatf("%s: ACC_CYCLES returns %h%s", where, data, value_name(data)));
    end
    settle();
  endtask

  // Time a STATUS and a TILES read back to back, with no reset
  task automatic time_read(output real wait_time, output bit good);
    logic [31:0] status_data;
    logic [31:0] tiles_data;
    logic [31:0] acc_data;
    logic        status_error;
    logic        tiles_error;
    logic        acc_error;
    bit          hung;
    bit          any_hung;
    realtime     start;

    @(posedge apb_clk);
    #(DRIVE_DELAY);
    read_register(STATUS_ADDRESS, status_data, status_error, hung);
    any_hung = hung;
    start = $realtime;
    #(DRIVE_DELAY);
    read_register(TILES_ADDRESS, tiles_data, tiles_error, hung);
    any_hung |= hung;
    wait_time = $realtime - start;
    #(DRIVE_DELAY);
    read_register(ACC_CYCLES_ADDRESS, acc_data, acc_error, hung);
    any_hung |= hung;
    if (!any_hung) idle_bus();
    good = !any_hung && !status_error && !tiles_error && !acc_error && status_data === STATUS_VALUE
           && tiles_data === TILES_VALUE && acc_data === ACC_CYCLES_VALUE;
    if (!good) begin
      $display("[%t] error: core_clk %0.3f ns, reads with no reset: STATUS %s, TILES %s, ACC_CYCLES %s%s",
               $realtime, core_period, describe(status_error, status_data), describe(tiles_error, tiles_data),
               describe(acc_error, acc_data), any_hung ? ", one hangs" : "");
      recover();
    end
  endtask

  task automatic sweep(real period);
    real wait_time;
    real span;
    bit  good;
    int  steps;
    int  trials;

    points = 0;
    wrong = 0;
    refused = 0;
    hangs = 0;
    cut = 0;
    shown = 0;
    watchdog = 40.0 * (APB_PERIOD + period);

    assert_resets();
    restart_core_clock(period);
    release_resets(8);
    settle();

    time_read(wait_time, good);
    if (!good) begin
      setup_failures++;
      return;
    end

    // Step both falls from the setup phase of the TILES read past its end
    span = (wait_time > MIN_SPAN) ? wait_time : MIN_SPAN;
    steps = int'($ceil(span / STEP - 0.001)) + 1;
    trials = steps * 2 * (1 + 2 * steps) * 2;
    $display("[%t] core_clk %0.3f ns: TILES read waits %0.3f ns, resets fall from 0 to %0.3f ns in %0.3f ns steps, %0d points",
             $realtime, period, wait_time, (steps - 1) * STEP, STEP, trials);

    for (int apb_cycles = 2; apb_cycles <= 3; apb_cycles++) begin
      for (int apb_step = 0; apb_step < steps; apb_step++) begin
        for (int gap = 1; gap <= 2; gap++) begin
          run_trial(apb_step * STEP, apb_cycles, 0.0, 0, gap);
        end
        for (int core_cycles = 2; core_cycles <= 3; core_cycles++) begin
          for (int core_step = 0; core_step < steps; core_step++) begin
            for (int gap = 1; gap <= 2; gap++) begin
              run_trial(apb_step * STEP, apb_cycles, core_step * STEP, core_cycles, gap);
            end
          end
        end
      end
    end

    $display("[%t] core_clk %0.3f ns: %0d TILES reads cut while waiting, %0d ended before the APB reset",
             $realtime, period, cut, points - cut);
    $display("[%t] core_clk %0.3f ns: %0d points, %0d wrong, %0d refused, %0d hangs", $realtime, period, points,
             wrong, refused, hangs);
    total_points += points;
    total_wrong += wrong;
    total_refused += refused;
    total_hangs += hangs;
    periods_run++;
  endtask

  // Run one read of a burst trial, driven now, just after an edge. A reset drops it at its fall, and the
  // bus is left as it is at the edge that ends it, as read_register does.
  task automatic burst_read(logic [11:0] address, output logic [31:0] data, output logic error,
                            output bit dropped, output bit hung);
    realtime limit;

    limit = $realtime + watchdog;
    data = 32'd0;
    error = 1'b0;
    dropped = 1'b0;
    hung = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge apb_clk);
    if (!psel) begin
      dropped = 1'b1;
      return;
    end
    #(DRIVE_DELAY) if (psel) penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!psel) begin
        dropped = 1'b1;
        return;
      end
      if (pready) begin
        data = prdata;
        error = pslverr;
        return;
      end
      if ($realtime > limit) begin
        hung = 1'b1;
        return;
      end
    end
  endtask

  // Read STATUS, TILES and ACC_CYCLES in turn, back to back, as a requester that is reset with the block.
  // A reset drops the read at its fall, and the next read starts at the first edge after the rise. The
  // requester stops after two reads that begin once every reset is over and any refusal has ended. It
  // gives the time that the first read after the last APB reset takes from the edge that begins its
  // setup phase, or -1 if that read is refused.
  task automatic burst_requester(string where, output real first_time, output bit failed, output bit any_refused,
                                 output bit hung);
    logic [11:0] addresses [3] = '{STATUS_ADDRESS, TILES_ADDRESS, ACC_CYCLES_ADDRESS};
    logic [31:0] values [3] = '{STATUS_VALUE, TILES_VALUE, ACC_CYCLES_VALUE};
    string       names [3] = '{"STATUS", "TILES", "ACC_CYCLES"};
    int          index = 0;
    int          settled_reads = 0;
    bit          timed = 1'b0;
    logic [31:0] data;
    logic        error;
    bit          dropped;
    bit          settled;
    bit          late;
    realtime     start;

    first_time = -1.0;
    failed = 1'b0;
    any_refused = 1'b0;
    #(DRIVE_DELAY);
    while (settled_reads < 2) begin
      start = $realtime;
      settled = resets_over && start > settled_at;
      late = apb_rises == 3 && start > last_apb_rise;
      burst_read(addresses[index], data, error, dropped, hung);
      if (hung) begin
        report_failure($sformatf("%s: %s hangs", where, names[index]));
        return;
      end

      // Start the next read at the first edge after the rise
      if (dropped) begin
        wait (apb_rst_n);
        @(posedge apb_clk);
        #(DRIVE_DELAY);
        index = (index + 1) % 3;
        continue;
      end

      // Allow a refusal only for a read that ends after a core reset falls and begins before the core
      // can have answered again
      if (error && core_fall_at >= 0.0 && $realtime > core_fall_at && (refusal_end < 0.0 || start < refusal_end)) begin
        any_refused = 1'b1;
      end else if (error) begin
        failed = 1'b1;
        report_failure($sformatf("%s: %s refused with no core reset near it", where, names[index]));
      end else if (data !== values[index]) begin
        failed = 1'b1;
        report_failure($sformatf("%s: %s returns %h%s", where, names[index], data, value_name(data)));
      end
      if (late && !timed && !error) first_time = $realtime - (start - DRIVE_DELAY);
      if (late) timed = 1'b1;
      if (settled) settled_reads++;
      #(DRIVE_DELAY);
      index = (index + 1) % 3;
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Assert three APB resets of two cycles, the first just after edge first_edge from now and the others
  // gap2 and gap3 edges after the one before. A core_at of 0 or more adds a core reset of core_cycles,
  // falling just after the first core_clk edge past apb_clk edge core_at from the first APB reset.
  task automatic burst_resets(int first_edge, int gap2, int gap3, int core_at, int core_cycles);
    int gaps [3] = '{first_edge, gap2 - 2, gap3 - 2};

    fork
      begin
        foreach (gaps[k]) begin
          repeat (gaps[k]) @(posedge apb_clk);
          #(RESET_DELAY) apb_rst_n = 1'b0;
          repeat (2) @(posedge apb_clk);
          #(RESET_DELAY) apb_rst_n = 1'b1;
          last_apb_rise = $realtime;
          apb_rises++;
        end
      end

      if (core_at >= 0) begin
        repeat (first_edge + core_at) @(posedge apb_clk);
        #(0.01);
        @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b0;
        core_fall_at = $realtime;
        repeat (core_cycles) @(posedge core_clk);
        #(RESET_DELAY) core_rst_n = 1'b1;
        refusal_end = $realtime + 3.0 * (core_period + APB_PERIOD);
      end
    join
    settled_at = (refusal_end > last_apb_rise) ? refusal_end : last_apb_rise;
    resets_over = 1'b1;
  endtask

  // Time reads with no reset near them in pairs, the first after an idle cycle and the second back to
  // back, from the edge that begins each setup phase
  task automatic time_quiet_reads(int reads, inout real longest, output bit failed, output bit hung);
    logic [11:0] addresses [3] = '{STATUS_ADDRESS, TILES_ADDRESS, ACC_CYCLES_ADDRESS};
    logic [31:0] values [3] = '{STATUS_VALUE, TILES_VALUE, ACC_CYCLES_VALUE};
    string       names [3] = '{"STATUS", "TILES", "ACC_CYCLES"};
    logic [31:0] data;
    logic        error;
    realtime     start;

    failed = 1'b0;
    for (int k = 0; k < reads; k++) begin
      if (k % 2 == 0) begin
        @(posedge apb_clk);
        #(DRIVE_DELAY);
      end
      start = $realtime - DRIVE_DELAY;
      read_register(addresses[k % 3], data, error, hung);
      if (hung) begin
        report_failure($sformatf("read with no reset near it: %s hangs", names[k % 3]));
        recover();
        return;
      end
      if (error) begin
        failed = 1'b1;
        report_failure($sformatf("read with no reset near it: %s refused", names[k % 3]));
      end else if (data !== values[k % 3]) begin
        failed = 1'b1;
        report_failure($sformatf("read with no reset near it: %s returns %h%s", names[k % 3], data,
                                 value_name(data)));
      end
      if ($realtime - start > longest) longest = $realtime - start;
      if (k % 2 == 0) #(DRIVE_DELAY);
      else idle_bus();
    end
  endtask

  // Run a burst trial with reads back to back from the next edge. After APB resets alone, it times the
  // first read after the last reset, and a pair of reads away from the resets at the phase of the clocks
  // that the trial has reached.
  task automatic burst_trial(int kind, int first_edge, int gap2, int gap3, int core_at, int core_cycles,
                             inout real first_longest, inout real quiet_longest);
    string where;
    real   first_time;
    bit    failed;
    bit    quiet_failed = 1'b0;
    bit    any_refused;
    bit    hung;

    apb_rises = 0;
    resets_over = 1'b0;
    settled_at = 0.0;
    core_fall_at = -1.0;
    refusal_end = -1.0;
    where = $sformatf("APB resets of 2 cycles after edges %0d, +%0d and +%0d", first_edge, gap2, gap3);
    if (core_at >= 0)
      where = $sformatf("%s, core reset of %0d cycles after apb_clk edge +%0d from the first", where, core_cycles,
                        core_at);

    @(posedge apb_clk);
    fork
      burst_requester(where, first_time, failed, any_refused, hung);
      burst_resets(first_edge, gap2, gap3, core_at, core_cycles);
    join
    burst_points[kind]++;
    if (hung) begin
      burst_hangs[kind]++;
      recover();
      return;
    end
    settle();

    if (kind == QUICK) begin
      if (first_time > first_longest) first_longest = first_time;
      time_quiet_reads(2, quiet_longest, quiet_failed, hung);
      if (hung) begin
        burst_hangs[kind]++;
        return;
      end
    end
    if (failed || quiet_failed) burst_wrong[kind]++;
    if (any_refused) burst_refused[kind]++;
  endtask

  // Sweep APB resets in threes, alone and with a core reset among them, with reads back to back. The
  // gaps run past the round trip of two flushes, about seven core_clk and three apb_clk cycles each way.
  task automatic burst_sweeps(real period);
    int  longest_gap = int'($ceil(2.0 * (7.0 * period + 3.0 * APB_PERIOD) / APB_PERIOD)) + 4;
    int  core_step = (period > APB_PERIOD) ? int'($floor(period / APB_PERIOD)) : 1;
    int  first_edges;
    int  trial = 0;
    real quiet = 0.0;
    real first_longest = 0.0;
    real beyond;
    bit  failed;
    bit  hung;

    foreach (burst_points[kind]) begin
      burst_points[kind] = 0;
      burst_wrong[kind] = 0;
      burst_refused[kind] = 0;
      burst_hangs[kind] = 0;
    end
    shown = 0;
    time_quiet_reads(QUIET_READS, quiet, failed, hung);
    if (failed || hung) begin
      setup_failures++;
      return;
    end
    settle();
    first_edges = int'($ceil(quiet / APB_PERIOD)) + 1;
    $display("[%t] core_clk %0.3f ns: reads with no reset near them take up to %0.3f ns, APB resets 3 to %0d cycles apart",
             $realtime, period, quiet, longest_gap);

    // APB resets alone, the first falling at each edge of a read in turn
    for (int gap2 = 3; gap2 <= longest_gap; gap2++) begin
      for (int gap3 = 3; gap3 <= longest_gap; gap3++) begin
        repeat (2) begin
          burst_trial(QUICK, 1 + trial % first_edges, gap2, gap3, -1, 0, first_longest, quiet);
          trial++;
        end
      end
    end
    beyond = first_longest - quiet;
    $display("[%t] core_clk %0.3f ns: first read after the last APB reset takes up to %0.3f ns, %0.3f ns beyond the longest with no reset near it (%0.3f ns), or %0.2f apb_clk or %0.2f core_clk cycles",
             $realtime, period, first_longest, beyond, quiet, beyond / APB_PERIOD, beyond / period);

    // A core reset of two or three cycles among them
    shown = 0;
    for (int gap2 = 3; gap2 <= longest_gap; gap2 += 2) begin
      for (int gap3 = 3; gap3 <= longest_gap; gap3 += 2) begin
        for (int core_at = 0; core_at <= gap2 + gap3 + 2; core_at += core_step) begin
          burst_trial(MIXED, 1 + trial % first_edges, gap2, gap3, core_at, 2 + trial % 2, first_longest, quiet);
          trial++;
        end
      end
    end

    foreach (burst_points[kind]) begin
      $display("[%t] core_clk %0.3f ns, %s: %0d points, %0d wrong, %0d refused, %0d hangs", $realtime, period,
               burst_names[kind], burst_points[kind], burst_wrong[kind], burst_refused[kind], burst_hangs[kind]);
      total_burst_points[kind] += burst_points[kind];
      total_burst_wrong[kind] += burst_wrong[kind];
      total_burst_refused[kind] += burst_refused[kind];
      total_burst_hangs[kind] += burst_hangs[kind];
    end
  endtask

  initial begin
    string text;

    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("core_period_ns=%s", text)) begin
      core_periods.push_back(text.atoreal());
    end else begin
      core_periods = '{1.052, 2.0, 3.0, 4.0, 5.0, 5.003, 7.0, 10.0, 20.011};
    end

    foreach (core_periods[i]) begin
      if (core_periods[i] <= 0.0) begin
        $display("[%t] error: core_clk period %0.3f ns", $realtime, core_periods[i]);
        setup_failures++;
      end else begin
        sweep(core_periods[i]);
        burst_sweeps(core_periods[i]);
      end
    end

    $display("[%t] %0d core_clk periods: %0d points, %0d wrong, %0d refused, %0d hangs", $realtime, periods_run,
             total_points, total_wrong, total_refused, total_hangs);
    foreach (total_burst_points[kind]) begin
      $display("[%t] %0d core_clk periods, %s: %0d points, %0d wrong, %0d refused, %0d hangs", $realtime,
               periods_run, burst_names[kind], total_burst_points[kind], total_burst_wrong[kind],
               total_burst_refused[kind], total_burst_hangs[kind]);
      total_wrong += total_burst_wrong[kind];
      total_hangs += total_burst_hangs[kind];
      if (total_burst_points[kind] == 0) setup_failures++;
    end
    if (setup_failures == 0 && total_wrong == 0 && total_hangs == 0 && total_points > 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
      $error("%0d wrong, %0d hangs, %0d periods not swept", total_wrong, total_hangs, setup_failures);
    end
    $finish;
  end

endmodule
