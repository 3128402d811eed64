// Array feeder

module wge_feeder #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               feed_valid,
  input  logic               feed_set,
  input  logic [7:0]         feed_step,
  input  logic [63:0]        act_tile0_data,
  input  logic [63:0]        act_tile1_data,
  input  logic [39:0]        err_tile0_data,
  input  logic [39:0]        err_tile1_data,

  input  logic               block_write,
  input  logic               block_write_set,
  input  logic [2:0]         block_write_index,
  input  logic [ROWS*8-1:0]  block_exponents,

  output logic [ROWS-1:0]    step_valid,
  output logic [ROWS-1:0]    step_first,
  output logic [ROWS*64-1:0] act_mantissas,
  output logic [ROWS*8-1:0]  err_mantissas,
  output logic [ROWS*9-1:0]  product_exponents,

  output logic               c2_first,
  output logic               c2_last,
  output logic               pipeline_busy
);

  logic [1:0][ROWS*8-1:0] step_exponents;

  logic              f1_valid;
  logic              f1_first;
  logic              f1_last;
  logic              f1_set;
  logic [2:0]        f1_block;
  logic              f2_valid;
  logic              f2_first;
  logic              f2_last;
  logic              c1_valid;
  logic              c1_first;
  logic              c1_last;
  logic              c2_valid;

  logic [63:0]       fetch_act;
  logic [39:0]       fetch_err;
  logic [ROWS*8-1:0] fetch_row_exponents;
  logic              fetch_clk;

  // Store the row exponents, gated per set
  for (genvar s = 0; s < 2; s++) begin : g_exponent_set
    logic [ROWS*8-1:0] row_exponents [8];
    logic              exponent_clk;

    wge_clock_gate u_exponent_gate (
      .clk         (clk),
      .enable      (block_write & (block_write_set == s)),
      .test_enable (scan_en),
      .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
      row_exponents[block_write_index] <= block_exponents;
    end

    assign step_exponents[s] = row_exponents[f1_block];
  end

  // Carry the step flags from F0 to C2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_first <= 1'b0;
      f1_last  <= 1'b0;
      f1_set   <= 1'b0;
      f1_block <= 3'd0;
      f2_valid <= 1'b0;
      f2_first <= 1'b0;
      f2_last  <= 1'b0;
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      c1_last  <= 1'b0;
      c2_valid <= 1'b0;
      c2_first <= 1'b0;
      c2_last  <= 1'b0;
    end else begin
      f1_valid <= feed_valid;
      f1_first <= feed_valid & (feed_step == 8'd0);
      f1_last  <= feed_valid & (feed_step == 8'd255);
      f1_set   <= feed_set;
      f1_block <= feed_step[7:5];
      f2_valid <= f1_valid;
      f2_first <= f1_first;
      f2_last  <= f1_last;
      c1_valid <= f2_valid;
      c1_first <= f2_first;
      c1_last  <= f2_last;
      c2_valid <= c1_valid;
      c2_first <= c1_first;
      c2_last  <= c1_last;
    end
  end

  assign pipeline_busy = f1_valid | f2_valid | c1_valid | c2_valid;

  // Capture the words and row exponents in F1
  wge_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_act           <= f1_set ? act_tile1_data : act_tile0_data;
    fetch_err           <= f1_set ? err_tile1_data : err_tile0_data;
    fetch_row_exponents <= step_exponents[f1_set];
  end

  // Broadcast the step in F2, one register copy per array row. The copies are
  // duplicates on purpose and synthesis is told to keep them, so that each
  // broadcast net spans one row.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        row_clk;
    logic        row_step_valid;
    logic        row_step_first;
    logic [63:0] row_act_mantissas;
    logic [7:0]  row_err_mantissa;
    logic [8:0]  row_product_exponent;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_step_valid <= 1'b0;
        row_step_first <= 1'b0;
      end else begin
        row_step_valid <= f2_valid;
        row_step_first <= f2_first;
      end
    end

    wge_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (f2_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_act_mantissas    <= fetch_act;
      row_err_mantissa     <= fetch_err[8*r +: 8];
      row_product_exponent <= {1'b0, fetch_err[39:32]} + {1'b0, fetch_row_exponents[8*r +: 8]};
    end

    assign step_valid[r]               = row_step_valid;
    assign step_first[r]               = row_step_first;
    assign act_mantissas[64*r +: 64]   = row_act_mantissas;
    assign err_mantissas[8*r +: 8]     = row_err_mantissa;
    assign product_exponents[9*r +: 9] = row_product_exponent;
  end

endmodule
