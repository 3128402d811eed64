// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime APB_PERIOD = 5ns;
  localparam int RESET_APB_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int CONTROLS = 14;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         act_tready;
  logic         err_tready;
  logic         grad_tvalid;
  logic [127:0] grad_tdata;
  logic         grad_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  real     core_period;
  logic    checking = 1'b0;
  int      samples;
  int      unknown;
  realtime first_unknown;
  int      unknown_by_output [CONTROLS];
  string   names [$];

  // Idle inputs, functional mode
  dammam_wge dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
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
    .grad_tready (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Run core_clk at the part's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "xprop: FAIL, +period_ns is missing or not positive");
    end
    $display("xprop: core_clk %0.3f ns, apb_clk %0.3f ns", core_period, APB_PERIOD);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Look at every control output in the middle of each cycle of either clock
  task automatic look(string clock);
    logic [CONTROLS-1:0] controls;
    controls = {act_tready, err_tready, grad_tvalid, grad_tlast, apb_pready, apb_pslverr, scan_out};
    samples++;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        if (unknown_by_output[bit_index] == 0) begin
          $display("xprop: %s first unknown (%b) at %0.3f ns, %s low", names[bit_index], controls[bit_index],
                   $realtime, clock);
        end
        if (unknown == 0) begin
          first_unknown = $realtime;
        end
        unknown++;
        unknown_by_output[bit_index]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      look("core_clk");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      look("apb_clk");
    end
  end

  initial begin
    // Name the bits, least significant first
    for (int index = 0; index < 8; index++) begin
      names.push_back($sformatf("scan_out[%0d]", index));
    end
    names.push_back("apb_pslverr");
    names.push_back("apb_pready");
    names.push_back("grad_tlast");
    names.push_back("grad_tvalid");
    names.push_back("err_tready");
    names.push_back("act_tready");

    // Hold both resets with both clocks running, and start looking once they have acted
    $display("xprop: both resets asserted for %0d APB cycles", RESET_APB_CYCLES);
    repeat (RESET_APB_CYCLES / 2) @(posedge apb_clk);
    checking = 1'b1;
    repeat (RESET_APB_CYCLES / 2) @(posedge apb_clk);

    // Release each reset away from its clock's edge, then idle
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns, %0d core cycles idle", $realtime, IDLE_CORE_CYCLES);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    // Report each output that was ever unknown
    for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
      if (unknown_by_output[bit_index] != 0) begin
        $display("xprop: %s unknown in %0d of %0d samples", names[bit_index], unknown_by_output[bit_index], samples);
      end
    end
    if (unknown != 0) begin
      $display("xprop: FAIL, %0d of %0d samples had an unknown control output, the first at %0.3f ns", unknown,
               samples * CONTROLS, first_unknown);
      $error("unknown control outputs after reset");
    end else begin
      $display("xprop: PASS, %0d samples of %0d control outputs, none unknown", samples, CONTROLS);
    end
    $finish;
  end

endmodule
