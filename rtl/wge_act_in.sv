// Activation input

module wge_act_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        act_tvalid,
  input  logic [77:0] act_tdata,
  input  logic        act_tlast,
  output logic        act_tready,
  output logic        beat_accepted,
  output logic        tile_received,
  input  logic [7:0]  stream_lead,

  input  logic [1:0]  set_open,
  input  logic        header_room,

  output logic        tile_write,
  output logic        tile_write_set,
  output logic [7:0]  tile_write_step,
  output logic [63:0] tile_write_data,
  output logic        tile_write_last,

  output logic        header_push,
  output logic [4:0]  header_slot,
  output logic        header_overwrite,

  input  logic        exponent_pop,
  output logic        exponent_available,
  output logic [7:0]  exponent_head,

  output logic        frame_error
);

  localparam int FIFO_DEPTH = 64;

  logic        ready;
  logic        accept;
  logic        consume;
  logic        main_valid;
  logic        main_load;
  logic [78:0] main_beat;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_valid_next;
  logic [78:0] skid_beat;
  logic        main_clk;
  logic        skid_clk;

  logic        accept_set;
  logic [7:0]  accept_step;
  logic        ready_if_accept;
  logic        ready_if_wait;

  logic        fill_set;
  logic [7:0]  fill_step;
  logic        fill_first;
  logic        fill_last;

  logic [7:0]  exponent_fifo [FIFO_DEPTH];
  logic [5:0]  fifo_write_pointer;
  logic [5:0]  fifo_read_pointer;
  logic [6:0]  fifo_count;
  logic        fifo_full;
  logic        fifo_clk;

  // Accept into the skid buffer
  assign accept        = act_tvalid & ready;
  assign act_tready    = ready;
  assign beat_accepted = accept;

  assign fill_first = fill_step == 8'd0;
  assign fill_last  = fill_step == 8'd255;
  assign fifo_full  = fifo_count == 7'(FIFO_DEPTH);

  // Write the head beat once its set, the FIFO and the header queue have room
  assign consume = main_valid & set_open[fill_set] & !fifo_full & (header_room | !fill_first);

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

  // Decode the next ready for both outcomes of the handshake, so that act_tvalid only selects.
  // Ready holds step 0 of a tile until its set is free, and keeps the activations at most 64
  // steps ahead (stream_lead is errors less activations, without this cycle's error beat).
  assign ready_if_accept = enable & (!main_valid | consume) & ($signed(stream_lead) >= -8'sd62)
                         & ((accept_step != 8'd255) | set_open[!accept_set]);
  assign ready_if_wait   = enable & !(skid_valid & !consume) & ($signed(stream_lead) >= -8'sd63)
                         & ((accept_step != 8'd0) | set_open[accept_set]);

  assign tile_received = accept & (accept_step == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_set  <= 1'b0;
      accept_step <= 8'd0;
    end else if (accept) begin
      accept_step <= accept_step + 8'd1;
      if (accept_step == 8'd255) begin
        accept_set <= !accept_set;
      end
    end
  end

  // Track the buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= accept ? ready_if_accept : ready_if_wait;
      main_valid <= (main_valid & !consume) | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  // Load the head from the skid entry first
  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : {act_tlast, act_tdata};
  end

  // Park a beat that the head cannot take
  always_ff @(posedge skid_clk) begin
    skid_beat <= {act_tlast, act_tdata};
  end

  // Count steps and alternate the sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set  <= 1'b0;
      fill_step <= 8'd0;
    end else if (consume) begin
      fill_step <= fill_step + 8'd1;
      if (fill_last) begin
        fill_set <= !fill_set;
      end
    end
  end

  // Write the filling activation tile
  assign tile_write      = consume;
  assign tile_write_set  = fill_set;
  assign tile_write_step = fill_step;
  assign tile_write_data = main_beat[63:0];
  assign tile_write_last = fill_last;

  // Pass on the header of step 0
  assign header_push      = consume & fill_first;
  assign header_slot      = main_beat[76:72];
  assign header_overwrite = main_beat[77];

  // Flag a tlast that disagrees with the count
  assign frame_error = consume & (main_beat[78] != fill_last);

  // Queue the exponent for the quantizer
  wge_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    exponent_fifo[fifo_write_pointer] <= main_beat[71:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 6'd0;
      fifo_read_pointer  <= 6'd0;
      fifo_count         <= 7'd0;
    end else begin
      if (consume) begin
        fifo_write_pointer <= fifo_write_pointer + 6'd1;
      end
      if (exponent_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 6'd1;
      end
      fifo_count <= fifo_count + 7'(consume) - 7'(exponent_pop);
    end
  end

  assign exponent_available = fifo_count != 7'd0;
  assign exponent_head      = exponent_fifo[fifo_read_pointer];

endmodule
