// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         act_tready;
  logic         err_tready;
  logic         grad_tvalid;
  logic [127:0] grad_tdata;
  logic         grad_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  int lengths [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int failed;

  // Both domains shift at 100 MHz with the resets released through the test bypass
  dammam_wge dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .act_tvalid  (1'b0),
    .act_tdata   (128'd0),
    .act_tlast   (1'b0),
    .act_tready  (act_tready),
    .err_tvalid  (1'b0),
    .err_tdata   (128'd0),
    .err_tlast   (1'b0),
    .err_tready  (err_tready),
    .grad_tvalid (grad_tvalid),
    .grad_tdata  (grad_tdata),
    .grad_tlast  (grad_tlast),
    .grad_tready (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) apb_clk = ~apb_clk;

  // Shift pattern 0011, repeated
  function automatic logic pattern(int index);
    return index[1];
  endfunction

  initial begin
    // Read each chain's length and inversion, as traced in the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain%0d_inverting=%%d", chain), inverted)) begin
        $display("scan_shift: FAIL, no length or inversion for chain %0d", chain);
        $fatal(1, "no length or inversion for chain %0d", chain);
      end
      inverting[chain] = inverted != 0;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = 2 * longest + 8;
    $display("scan_shift: %0d cycles, longest chain %0d flops", cycles, longest);

    // Drive bit k after the falling edge of cycle k, and look at the outputs just before
    // the next rising edge. Bit k leaves a chain of n flops after n rising edges, and every
    // sample before that is still unknown, because the simulation starts from X.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      #(PERIOD / 2 - 0.1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < lengths[chain]) begin
          expected = 1'bx;
        end else begin
          expected = pattern(cycle - lengths[chain]) ^ inverting[chain];
        end
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      #(PERIOD / 2 + 0.1ns);
      if (cycle % 400 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s: %0d samples wrong", chain, lengths[chain],
               inverting[chain] ? "inverting" : "not inverting", errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d chains did not shift the pattern", failed);
      $error("chains did not shift the pattern");
    end else begin
      $display("scan_shift: PASS, every chain shifted the pattern twice through");
    end
    $finish;
  end

endmodule
