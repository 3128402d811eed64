// Error input and quantizer

module wge_err_quant #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,

  input  logic               err_tvalid,
  input  logic [127:0]       err_tdata,
  input  logic               err_tlast,
  output logic               err_tready,
  input  logic               act_beat_accepted,
  output logic [7:0]         stream_lead,
  output logic               tile_received,

  output logic               rf_write_enable,
  output logic [5:0]         rf_write_address,
  output logic [63:0]        rf_write_data,
  output logic               rf_read_enable,
  output logic [5:0]         rf_read_address,
  input  logic [63:0]        rf_read_data,

  input  logic [1:0]         set_open,
  input  logic               exponent_available,
  output logic               exponent_pop,
  input  logic [7:0]         exponent_head,

  output logic               tile_write,
  output logic               tile_write_set,
  output logic [7:0]         tile_write_step,
  output logic [63:0]        tile_write_data,
  output logic               tile_write_last,

  output logic               block_write,
  output logic               block_write_set,
  output logic [2:0]         block_write_index,
  output logic [ROWS*8-1:0]  block_exponents,

  output logic               nonfinite,
  output logic               frame_error
);

  localparam int STEP_BITS = ROWS * 16;
  localparam int BEAT_BITS = 2 * STEP_BITS + 1;

  // Skid buffer
  logic                 ready;
  logic                 accept;
  logic                 consume;
  logic                 main_valid;
  logic                 main_load;
  logic [BEAT_BITS-1:0] main_beat;
  logic                 skid_valid;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] input_beat;
  logic                 main_clk;
  logic                 skid_clk;
  logic signed [7:0]    lead;
  logic [6:0]           accept_beat;
  logic signed [7:0]    lead_next;
  logic                 lead_room;

  // Block writer
  logic                 write_go;
  logic [7:0]           write_step;
  logic                 write_block_end;
  logic [STEP_BITS-1:0] write_values;
  logic [1:0]           blocks_held;
  logic [7:0]           running_max [ROWS];
  logic [ROWS-1:0]      running_nonfinite;
  logic [7:0]           step_max [ROWS];
  logic [ROWS-1:0]      step_nonfinite;
  logic [ROWS-1:0]      value_nonfinite;
  logic [7:0]           block_exponent [2][ROWS];
  logic [ROWS-1:0]      block_nonfinite [2];
  logic                 track_clk;
  logic                 block_clk;

  // Block reader
  logic                 read_go;
  logic [7:0]           read_step;
  logic                 read_set;
  logic                 read_block_end;

  // Quantizer pipeline
  logic                 issue_valid;
  logic [7:0]           issue_step;
  logic                 issue_set;
  logic [7:0]           issue_exponent;
  logic                 capture_valid;
  logic [7:0]           capture_step;
  logic                 capture_set;
  logic [7:0]           capture_exponent;
  logic [STEP_BITS-1:0] capture_values;
  logic [7:0]           capture_block_exponent [ROWS];
  logic [ROWS-1:0]      capture_nonfinite;
  logic                 align_valid;
  logic [7:0]           align_step;
  logic                 align_set;
  logic [7:0]           align_exponent;
  logic [6:0]           align_quotient [ROWS];
  logic [ROWS-1:0]      align_round;
  logic [ROWS-1:0]      align_sticky;
  logic [ROWS-1:0]      align_sign;
  logic                 word_valid;
  logic [7:0]           word_step;
  logic                 word_set;
  logic [7:0]           word_exponent;
  logic [31:0]          word_mantissas;
  logic [31:0]          round_mantissas;
  logic                 issue_clk;
  logic                 capture_clk;
  logic                 align_clk;
  logic                 word_clk;

  // Keep only the rows in use
  assign input_beat = {err_tlast, err_tdata[64 +: STEP_BITS], err_tdata[0 +: STEP_BITS]};

  assign accept     = err_tvalid & ready;
  assign err_tready = ready;

  // Free the head beat after its second step
  assign consume = write_go & write_step[0];

  assign main_load       = (accept & (!main_valid | consume)) | (skid_valid & consume);
  assign skid_load       = accept & main_valid & !consume;
  assign skid_valid_next = skid_valid ? !consume : skid_load;

  wge_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  wge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Keep the error stream at most 64 steps ahead of the activations. The next lead and
  // its limit are decoded for each pair of accepts, so that the ports only select.
  always_comb begin
    case ({accept, act_beat_accepted})
      2'b10: begin
        lead_next = lead + 8'sd2;
        lead_room = lead <= 8'sd60;
      end
      2'b11: begin
        lead_next = lead + 8'sd1;
        lead_room = lead <= 8'sd61;
      end
      2'b01: begin
        lead_next = lead - 8'sd1;
        lead_room = lead <= 8'sd63;
      end
      default: begin
        lead_next = lead;
        lead_room = lead <= 8'sd62;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= 8'sd0;
    end else begin
      lead <= lead_next;
    end
  end

  assign stream_lead = lead;

  // Count the beats taken, to tell when a whole tile has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_beat <= 7'd0;
    end else if (accept) begin
      accept_beat <= accept_beat + 7'd1;
    end
  end

  assign tile_received = accept & (accept_beat == 7'd127);

  // Track the buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      // Take at most one beat every two cycles, the rate at which the register file is written
      ready      <= enable & !accept & !skid_valid_next & lead_room;
      main_valid <= (main_valid & !consume) | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : input_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  // Write one step a cycle into the free half
  assign write_go        = main_valid & (blocks_held != 2'd2);
  assign write_block_end = write_step[4:0] == 5'd31;
  assign write_values    = write_step[0] ? main_beat[STEP_BITS +: STEP_BITS] : main_beat[0 +: STEP_BITS];

  assign rf_write_enable  = write_go;
  assign rf_write_address = write_step[5:0];
  assign rf_write_data    = 64'(write_values);

  // Flag a tlast that disagrees with the beat count
  assign frame_error = write_go & !write_step[0] & (main_beat[BEAT_BITS-1] != (write_step[7:1] == 7'd127));

  // Find the largest normal exponent of each row
  for (genvar r = 0; r < ROWS; r++) begin : g_track
    logic [7:0] value_exponent;
    logic       value_normal;
    logic [7:0] previous_max;

    assign value_exponent     = write_values[16*r+7 +: 8];
    assign value_nonfinite[r] = value_exponent == 8'hFF;
    assign value_normal       = (value_exponent != 8'h00) & !value_nonfinite[r];
    assign previous_max       = (write_step[4:0] == 5'd0) ? 8'h00 : running_max[r];

    assign step_max[r]       = (value_normal & (value_exponent > previous_max)) ? value_exponent : previous_max;
    assign step_nonfinite[r] = value_nonfinite[r] | ((write_step[4:0] != 5'd0) & running_nonfinite[r]);
  end

  assign nonfinite = write_go & (|value_nonfinite);

  wge_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      running_max[r] <= step_max[r];
    end
    running_nonfinite <= step_nonfinite;
  end

  // Keep each finished block's exponents beside its half
  wge_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (write_go & write_block_end),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      block_exponent[write_step[5]][r] <= step_max[r];
    end
    block_nonfinite[write_step[5]] <= step_nonfinite;
  end

  // Count the steps written and the blocks waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step  <= 8'd0;
      blocks_held <= 2'd0;
    end else begin
      if (write_go) begin
        write_step <= write_step + 8'd1;
      end
      blocks_held <= blocks_held + 2'(write_go & write_block_end) - 2'(read_go & read_block_end);
    end
  end

  // Read a finished block into the filling error tile
  assign read_go        = (blocks_held != 2'd0) & set_open[read_set] & exponent_available;
  assign read_block_end = read_step[4:0] == 5'd31;

  assign rf_read_enable  = read_go;
  assign rf_read_address = read_step[5:0];
  assign exponent_pop    = read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 8'd0;
      read_set  <= 1'b0;
    end else if (read_go) begin
      read_step <= read_step + 8'd1;
      if (read_step == 8'd255) begin
        read_set <= !read_set;
      end
    end
  end

  // Hand the row exponents over at the first step of the block
  assign block_write       = read_go & (read_step[4:0] == 5'd0);
  assign block_write_set   = read_set;
  assign block_write_index = read_step[7:5];

  for (genvar r = 0; r < ROWS; r++) begin : g_block_exponent
    assign block_exponents[8*r +: 8] = block_nonfinite[read_step[5]][r] ? 8'h00 : block_exponent[read_step[5]][r];
  end

  // Move the valid flags down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      capture_valid <= 1'b0;
      align_valid   <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      issue_valid   <= read_go;
      capture_valid <= issue_valid;
      align_valid   <= capture_valid;
      word_valid    <= align_valid;
    end
  end

  // Issue the register file read
  wge_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_step     <= read_step;
    issue_set      <= read_set;
    issue_exponent <= exponent_head;
  end

  // Capture the register file word
  wge_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_step     <= issue_step;
    capture_set      <= issue_set;
    capture_exponent <= issue_exponent;
    capture_values   <= rf_read_data[STEP_BITS-1:0];
    for (int r = 0; r < ROWS; r++) begin
      capture_block_exponent[r] <= block_exponent[issue_step[5]][r];
    end
    capture_nonfinite <= block_nonfinite[issue_step[5]];
  end

  // Shift right by E - x + 1, keeping the round and sticky bits
  wge_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_align
    logic [15:0] value;
    logic [7:0]  value_exponent;
    logic [7:0]  distance;
    logic        zero;
    logic [15:0] shifted;

    assign value          = capture_values[16*r +: 16];
    assign value_exponent = value[14:7];
    assign distance       = capture_block_exponent[r] - value_exponent;

    // Zero for a non-finite block, a zero or subnormal value, and a shift of 9 or more
    assign zero    = capture_nonfinite[r] | (value_exponent == 8'h00) | (distance[7:3] != 5'd0);
    assign shifted = {1'b1, value[6:0], 8'h00} >> distance[2:0];

    always_ff @(posedge align_clk) begin
      align_quotient[r] <= zero ? 7'd0 : shifted[15:9];
      align_round[r]    <= !zero & shifted[8];
      align_sticky[r]   <= |shifted[7:0];
      align_sign[r]     <= value[15];
    end
  end

  always_ff @(posedge align_clk) begin
    align_step     <= capture_step;
    align_set      <= capture_set;
    align_exponent <= capture_exponent;
  end

  // Round to nearest even, saturate and apply the sign
  for (genvar r = 0; r < 4; r++) begin : g_round
    if (r < ROWS) begin : g_used
      logic increment;
      logic [7:0] mantissa;

      // Saturate by dropping the increment at 127, and negate as ~q + 1 - increment
      assign increment = align_round[r] & (align_sticky[r] | align_quotient[r][0]) & (align_quotient[r] != 7'h7F);
      assign mantissa  = ({1'b0, align_quotient[r]} ^ {8{align_sign[r]}}) + {7'd0, increment ^ align_sign[r]};

      assign round_mantissas[8*r +: 8] = mantissa;
    end else begin : g_unused
      assign round_mantissas[8*r +: 8] = 8'h00;
    end
  end

  wge_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_step      <= align_step;
    word_set       <= align_set;
    word_exponent  <= align_exponent;
    word_mantissas <= round_mantissas;
  end

  // Write the error tile word
  assign tile_write      = word_valid;
  assign tile_write_set  = word_set;
  assign tile_write_step = word_step;
  assign tile_write_data = {24'd0, word_exponent, word_mantissas};
  assign tile_write_last = word_step == 8'd255;

endmodule
