// MAC array and drain lanes

module wge_mac_array #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [ROWS-1:0]    step_valid,
  input  logic [ROWS-1:0]    step_first,
  input  logic [ROWS*64-1:0] act_mantissas,
  input  logic [ROWS*8-1:0]  err_mantissas,
  input  logic [ROWS*9-1:0]  product_exponents,
  input  logic               drain_valid,
  input  logic [3:0]         drain_word,
  output logic               lane_valid,
  output logic [3:0]         lane_word,
  output logic [47:0]        lane_accumulators,
  output logic [19:0]        lane_exponents
);

  localparam int CELLS = ROWS * 8;
  localparam int WORDS = ROWS * 4;

  logic [23:0] accumulators [CELLS];
  logic [9:0]  exponents [CELLS];

  // Build the rows, each with its own C1 and C2 clock gates
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic c1_valid;
    logic c1_clk;
    logic c2_clk;

    // Track a step from C1 into C2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c1_valid <= 1'b0;
      end else begin
        c1_valid <= step_valid[r];
      end
    end

    wge_clock_gate u_gate_c1 (
      .clk         (clk),
      .enable      (step_valid[r]),
      .test_enable (scan_en),
      .gated_clk   (c1_clk)
    );

    wge_clock_gate u_gate_c2 (
      .clk         (clk),
      .enable      (c1_valid),
      .test_enable (scan_en),
      .gated_clk   (c2_clk)
    );

    for (genvar c = 0; c < 8; c++) begin : g_col
      wge_mac_cell u_cell (
        .c1_clk           (c1_clk),
        .c2_clk           (c2_clk),
        .step_first       (step_first[r]),
        .act_mantissa     (act_mantissas[64*r+8*c +: 8]),
        .err_mantissa     (err_mantissas[8*r +: 8]),
        .product_exponent (product_exponents[9*r +: 9]),
        .accumulator      (accumulators[8*r+c]),
        .exponent         (exponents[8*r+c])
      );
    end
  end

  // Select the drained word
  // Word w holds cells 2w and 2w+1 in row-major order, that is row w/4 and
  // columns 2(w%4) and 2(w%4)+1.
  logic [47:0] drain_accumulators;
  logic [19:0] drain_exponents;

  always_comb begin
    drain_accumulators = '0;
    drain_exponents = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (drain_word == 4'(w)) begin
        drain_accumulators = {accumulators[2*w+1], accumulators[2*w]};
        drain_exponents = {exponents[2*w+1], exponents[2*w]};
      end
    end
  end

  // Register the lanes
  logic lane_clk;

  wge_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_word <= drain_word;
    lane_accumulators <= drain_accumulators;
    lane_exponents <= drain_exponents;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= drain_valid;
    end
  end

endmodule
