// Probe of R74, recorded in r68-release-1.6.rst, section "After the release". Not a check: it prints one
// line and passes nothing. It runs on revision 3's patched RTL (build/rev3/src, made by
// make rev3-sources) with the own checks' simulator command (SIM_RUN in the tools' make include), the
// cell and macro models and rtl/files.f, and takes +phase (core_clk's offset, ns), +offset (core_rst_n's
// fall after edge 4, ns) and +length (the core reset, ns; 0 for none), with ROWS as a parameter.
//
// core_clk 1.052 ns and apb_clk 5 ns, the engine idle. apb_clk edges are numbered: edge 0 samples the
// setup phase of a STATUS read, apb_rst_n is low at edges 1 and 2 and the requester drops the read as it
// falls, edge 4 samples the setup phase of a TILES read, and a short core reset follows edge 4. The line
// gives the edge at which the TILES read ends, the time from core_rst_n's fall, prdata and pslverr.
`timescale 1ns/1ps
module probe_tb;
  parameter int ROWS = 4;
  real core_period = 1.052;
  real apb_period  = 5.0;
  real core_phase;
  real reset_offset;
  real reset_length;
  logic core_clk = 0, core_rst_n = 0, apb_clk = 0, apb_rst_n = 0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire act_tready, err_tready, grad_tvalid, grad_tlast;
  wire [127:0] grad_tdata;
  wire [7:0] scan_out;

  dammam_wge #(.ARRAY_ROWS(ROWS)) dut (
    .core_clk, .core_rst_n,
    .act_tvalid(1'b0), .act_tdata(128'd0), .act_tlast(1'b0), .act_tready,
    .err_tvalid(1'b0), .err_tdata(128'd0), .err_tlast(1'b0), .err_tready,
    .grad_tvalid, .grad_tdata, .grad_tlast, .grad_tready(1'b1),
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out);

  initial begin
    if (!$value$plusargs("phase=%f", core_phase)) core_phase = 0.0;
    if (!$value$plusargs("offset=%f", reset_offset)) reset_offset = 0.17;
    if (!$value$plusargs("length=%f", reset_length)) reset_length = 2.0 * core_period;
    #(core_phase);
    forever begin core_clk = 1; #(core_period / 2); core_clk = 0; #(core_period / 2); end
  end
  // apb_clk rises at 5k ns
  initial forever begin apb_clk = 1; #(apb_period / 2); apb_clk = 0; #(apb_period / 2); end

  real edge0, fall, done;
  int edges;
  initial begin
    // Power-up: both resets for 20 apb cycles, then idle long enough for the power-up flush
    #(20 * apb_period + 1.0);
    apb_rst_n = 1;
    core_rst_n = 1;
    #(40 * apb_period);
    // Now 1 ns after an apb edge. Edge 0 samples the setup phase of a STATUS read
    #(apb_period - 1.0);         // at an edge
    #0.1; apb_psel = 1; apb_penable = 0; apb_paddr = 12'h008; apb_pwrite = 0;
    #(apb_period - 0.1);         // edge 0
    edge0 = $realtime;
    #0.1; apb_penable = 1;
    #2.4; apb_rst_n = 0; apb_psel = 0; apb_penable = 0;   // falls between edges 0 and 1; requester drops
    #(2 * apb_period);           // rises between edges 2 and 3
    apb_rst_n = 1;
    #2.6;                        // edge 3 passed 0.1 ns ago
    apb_psel = 1; apb_penable = 0; apb_paddr = 12'h010;
    @(posedge apb_clk);          // edge 4 samples the setup phase of a TILES read
    fork
      begin #(reset_offset); fall = $realtime; if (reset_length > 0) begin core_rst_n = 0; #(reset_length); core_rst_n = 1; end end
    join_none
    #0.1; apb_penable = 1;
    edges = 4;
    forever begin
      @(posedge apb_clk);
      edges++;
      if (apb_pready) break;
      if (edges > 200) begin $display("PROBE hang"); $finish; end
    end
    done = $realtime;
    $display("PROBE phase %0.3f offset %0.3f length %0.3f: TILES read ends at edge %0d, %0.2f ns after core_rst_n falls, prdata %h pslverr %b",
             core_phase, reset_offset, reset_length, edges - 0, done - fall, apb_prdata, apb_pslverr);
    #0.1; apb_psel = 0; apb_penable = 0;
    $finish;
  end
endmodule
