// MAC array cell

module wge_mac_cell (
  input  logic              c1_clk,
  input  logic              c2_clk,
  input  logic              step_first,
  input  logic signed [7:0] act_mantissa,
  input  logic signed [7:0] err_mantissa,
  input  logic [8:0]        product_exponent,
  output logic [23:0]       accumulator,
  output logic [9:0]        exponent
);

  logic signed [15:0] product;
  logic [8:0]         product_exp;
  logic               first;

  logic [23:0]        acc_operand;
  logic [9:0]         exp_operand;
  logic [10:0]        diff_up;
  logic [10:0]        diff_down;
  logic               product_larger;
  logic signed [23:0] product_top;
  logic signed [23:0] acc_aligned;
  logic signed [23:0] product_aligned;
  logic [23:0]        acc_shifted;
  logic [23:0]        product_shifted;
  logic [23:0]        addend_large;
  logic [23:0]        addend_small;
  logic [24:0]        sum;
  logic               overflow;
  logic [9:0]         exp_base;

  // Multiply, and give a zero product exponent 0
  always_ff @(posedge c1_clk) begin
    product <= act_mantissa * err_mantissa;
    product_exp <= (act_mantissa == 8'sd0 || err_mantissa == 8'sd0) ? 9'd0 : product_exponent;
    first <= step_first;
  end

  // Load step 0 as a sum with a zero accumulator at exponent 0
  assign acc_operand = first ? 24'd0 : accumulator;
  assign exp_operand = first ? 10'd0 : exponent;

  // Compare exponents both ways at once
  assign diff_up = {2'b00, product_exp} - {1'b0, exp_operand};
  assign diff_down = {1'b0, exp_operand} - {2'b00, product_exp};
  assign product_larger = !diff_up[10];

  // Align each operand to the other
  // A 24-bit arithmetic shift by 24 to 31 already gives all sign bits, so only
  // differences of 32 or more need the separate saturation.
  assign product_top = {product, 8'd0};
  assign acc_aligned = $signed(acc_operand) >>> diff_up[4:0];
  assign product_aligned = product_top >>> diff_down[4:0];
  assign acc_shifted = (diff_up[9:5] != 5'd0) ? {24{acc_operand[23]}} : acc_aligned;
  assign product_shifted = (diff_down[9:5] != 5'd0) ? {24{product[15]}} : product_aligned;

  // Pick the alignment by the sign of the difference and add
  assign addend_large = product_larger ? product_top : acc_operand;
  assign addend_small = product_larger ? acc_shifted : product_shifted;
  assign sum = {addend_large[23], addend_large} + {addend_small[23], addend_small};
  assign exp_base = product_larger ? {1'b0, product_exp} : exp_operand;

  // Rescale on overflow
  assign overflow = sum[24] ^ sum[23];

  always_ff @(posedge c2_clk) begin
    accumulator <= overflow ? sum[24:1] : sum[23:0];
    exponent <= exp_base + {9'd0, overflow};
  end

endmodule
