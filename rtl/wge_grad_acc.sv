// Gradient update pipeline

module wge_grad_acc #(
  parameter int ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_valid,
  input  logic [3:0]   lane_word,
  input  logic [47:0]  lane_accumulators,
  input  logic [19:0]  lane_exponents,
  input  logic [4:0]   update_slot,
  input  logic         update_overwrite,
  output logic         update_done,
  output logic         update_pending,
  output logic [3:0]   bank_write_enable,
  output logic [27:0]  bank_write_address,
  output logic [255:0] bank_write_data,
  output logic [3:0]   acc_read_enable,
  output logic [27:0]  acc_read_address,
  input  logic [255:0] bank_read_data
);

  localparam int STAGES = 7;
  localparam logic [3:0] LAST_WORD = 4'(4 * ROWS - 1);
  localparam logic [30:0] LARGEST = 31'h7F7F_FFFF;

  // Word k of a slot lives in bank k%4 at address 4*slot + k/4. Consecutive
  // words go to different banks, and a word is written again only by the next
  // tile's update, at least 256 cycles later, so reads need no forwarding from
  // the pending writes.

  // Track which stages hold a word
  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], lane_valid};
    end
  end

  // Gate each stage's registers, and carry the word along
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  assign stage_enable = {stage_valid[STAGES-1:1], lane_valid};

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic [3:0] word;

    wge_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    if (s == 1) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        word <= lane_word;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        word <= g_stage[s-1].word;
      end
    end
  end

  // Carry the overwrite bit to the stage that uses it
  logic s1_overwrite;
  logic s2_overwrite;

  always_ff @(posedge stage_clk[1]) begin
    s1_overwrite <= update_overwrite;
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_overwrite <= s1_overwrite;
  end

  // Read the gradients of the word, unless the tile overwrites the slot
  for (genvar k = 0; k < 4; k++) begin : g_read
    assign acc_read_enable[k] = lane_valid && !update_overwrite && lane_word[1:0] == 2'(k);
    assign acc_read_address[7*k +: 7] = {update_slot, lane_word[3:2]};
  end

  // Take the read word from its bank
  logic [63:0] read_word;

  always_comb begin
    read_word = bank_read_data[63:0];
    for (int k = 1; k < 4; k++) begin
      if (g_stage[1].word[1:0] == 2'(k)) begin
        read_word = bank_read_data[64*k +: 64];
      end
    end
  end

  // Convert and add in two lanes, even and odd gradient
  logic [31:0] lane_result [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [23:0] accumulator;
    logic [9:0]  exponent;

    assign accumulator = lane_accumulators[24*l +: 24];
    assign exponent = lane_exponents[10*l +: 10];

    // Take the magnitude and count its leading zeros
    logic [23:0] magnitude;
    logic [4:0]  leading;

    assign magnitude = accumulator[23] ? 24'(-accumulator) : accumulator;

    always_comb begin
      leading = 5'd0;
      for (int i = 0; i < 24; i++) begin
        if (magnitude[i]) begin
          leading = 5'(23 - i);
        end
      end
    end

    logic              s1_sign;
    logic              s1_zero;
    logic [23:0]       s1_magnitude;
    logic [4:0]        s1_leading;
    logic signed [10:0] s1_exp_offset;

    // Fold the bias and the position of the top bit into one offset
    always_ff @(posedge stage_clk[1]) begin
      s1_sign <= accumulator[23];
      s1_zero <= accumulator == 24'd0;
      s1_magnitude <= magnitude;
      s1_leading <= leading;
      s1_exp_offset <= $signed({1'b0, exponent}) - 11'sd124;
    end

    // Convert the accumulator to FP32 and capture the stored gradient
    logic [23:0]        normalized;
    logic signed [10:0] biased;
    logic [31:0]        converted;

    assign normalized = s1_magnitude << s1_leading;
    assign biased = s1_exp_offset - $signed({6'd0, s1_leading});

    always_comb begin
      if (s1_zero || biased <= 11'sd0) begin
        converted = 32'd0;
      end else if (biased >= 11'sd255) begin
        converted = {s1_sign, LARGEST};
      end else begin
        converted = {s1_sign, biased[7:0], normalized[22:0]};
      end
    end

    logic [31:0] s2_converted;
    logic [31:0] s2_stored;

    always_ff @(posedge stage_clk[2]) begin
      s2_converted <= converted;
      s2_stored <= read_word[32*l +: 32];
    end

    // Order the operands by magnitude
    // An overwrite and a subnormal or zero gradient both enter as +0.
    logic [31:0] stored;
    logic        stored_larger;
    logic [7:0]  diff_stored;
    logic [7:0]  diff_converted;
    logic [31:0] larger;
    logic [31:0] smaller;

    assign stored = (s2_overwrite || s2_stored[30:23] == 8'd0) ? 32'd0 : s2_stored;
    assign stored_larger = stored[30:0] >= s2_converted[30:0];
    assign diff_stored = stored[30:23] - s2_converted[30:23];
    assign diff_converted = s2_converted[30:23] - stored[30:23];
    assign larger = stored_larger ? stored : s2_converted;
    assign smaller = stored_larger ? s2_converted : stored;

    logic        s3_sign;
    logic        s3_subtract;
    logic [7:0]  s3_exp;
    logic [23:0] s3_large;
    logic [23:0] s3_small;
    logic [7:0]  s3_shift;

    always_ff @(posedge stage_clk[3]) begin
      s3_sign <= larger[31];
      s3_subtract <= stored[31] ^ s2_converted[31];
      s3_exp <= larger[30:23];
      s3_large <= {larger[30:23] != 8'd0, larger[22:0]};
      s3_small <= {smaller[30:23] != 8'd0, smaller[22:0]};
      s3_shift <= stored_larger ? diff_stored : diff_converted;
    end

    // Align the smaller significand, keeping two rounding bits and a sticky bit
    // Shifts of 26 and more leave only the sticky bit, so they are clamped to 26.
    logic [4:0]  shift;
    logic [49:0] shifted;

    assign shift = (s3_shift > 8'd26) ? 5'd26 : s3_shift[4:0];
    assign shifted = {s3_small, 26'd0} >> shift;

    logic        s4_sign;
    logic        s4_subtract;
    logic [7:0]  s4_exp;
    logic [23:0] s4_large;
    logic [25:0] s4_aligned;
    logic        s4_sticky;

    always_ff @(posedge stage_clk[4]) begin
      s4_sign <= s3_sign;
      s4_subtract <= s3_subtract;
      s4_exp <= s3_exp;
      s4_large <= s3_large;
      s4_aligned <= shifted[49:24];
      s4_sticky <= shifted[23:0] != 24'd0;
    end

    // Add or subtract the significands
    logic [27:0] large_extended;
    logic [27:0] small_extended;

    assign large_extended = {1'b0, s4_large, 3'b000};
    assign small_extended = {1'b0, s4_aligned, s4_sticky};

    logic        s5_sign;
    logic [7:0]  s5_exp;
    logic [27:0] s5_sum;

    always_ff @(posedge stage_clk[5]) begin
      s5_sign <= s4_sign;
      s5_exp <= s4_exp;
      s5_sum <= s4_subtract ? large_extended - small_extended : large_extended + small_extended;
    end

    // Normalize the sum
    logic [4:0]  sum_leading;
    logic [26:0] sum_normalized;
    logic [23:0] significand;
    logic        guard;
    logic        sticky;
    logic signed [9:0] sum_exp;

    always_comb begin
      sum_leading = 5'd27;
      for (int i = 0; i < 27; i++) begin
        if (s5_sum[i]) begin
          sum_leading = 5'(26 - i);
        end
      end
    end

    assign sum_normalized = s5_sum[26:0] << sum_leading;

    always_comb begin
      if (s5_sum[27]) begin
        significand = s5_sum[27:4];
        guard = s5_sum[3];
        sticky = s5_sum[2:0] != 3'd0;
        sum_exp = $signed({2'b00, s5_exp}) + 10'sd1;
      end else begin
        significand = sum_normalized[26:3];
        guard = sum_normalized[2];
        sticky = sum_normalized[1:0] != 2'd0;
        sum_exp = $signed({2'b00, s5_exp}) - $signed({5'd0, sum_leading});
      end
    end

    logic              s6_sign;
    logic              s6_zero;
    logic [23:0]       s6_significand;
    logic              s6_guard;
    logic              s6_sticky;
    logic signed [9:0] s6_exp;

    always_ff @(posedge stage_clk[6]) begin
      s6_sign <= s5_sign;
      s6_zero <= s5_sum == 28'd0;
      s6_significand <= significand;
      s6_guard <= guard;
      s6_sticky <= sticky;
      s6_exp <= sum_exp;
    end

    // Round to nearest even, then saturate or flush
    logic              round_up;
    logic [24:0]       rounded;
    logic signed [9:0] final_exp;
    logic [31:0]       result;

    assign round_up = s6_guard && (s6_sticky || s6_significand[0]);
    assign rounded = {1'b0, s6_significand} + {24'd0, round_up};
    assign final_exp = s6_exp + $signed({9'd0, rounded[24]});

    always_comb begin
      if (s6_zero || final_exp <= 10'sd0) begin
        result = 32'd0;
      end else if (final_exp >= 10'sd255) begin
        result = {s6_sign, LARGEST};
      end else begin
        result = {s6_sign, final_exp[7:0], rounded[22:0]};
      end
    end

    logic [31:0] s7_result;

    always_ff @(posedge stage_clk[7]) begin
      s7_result <= result;
    end

    assign lane_result[l] = s7_result;
  end

  // Write both gradients of the word back to its bank
  for (genvar k = 0; k < 4; k++) begin : g_write
    assign bank_write_enable[k] = stage_valid[STAGES] && g_stage[STAGES].word[1:0] == 2'(k);
    assign bank_write_address[7*k +: 7] = {update_slot, g_stage[STAGES].word[3:2]};
    assign bank_write_data[64*k +: 64] = {lane_result[1], lane_result[0]};
  end

  assign update_done = stage_valid[STAGES] && g_stage[STAGES].word == LAST_WORD;
  assign update_pending = lane_valid || stage_valid != '0;

endmodule
