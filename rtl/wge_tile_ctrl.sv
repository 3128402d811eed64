// Tile set control

module wge_tile_ctrl #(
  parameter int ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        act_tile_received,
  input  logic        err_tile_received,

  input  logic        act_write,
  input  logic        act_write_set,
  input  logic [7:0]  act_write_step,
  input  logic        act_write_last,
  output logic [1:0]  act_set_open,

  input  logic        err_write,
  input  logic        err_write_set,
  input  logic [7:0]  err_write_step,
  input  logic        err_write_last,
  output logic [1:0]  err_set_open,

  input  logic        header_push,
  input  logic [4:0]  header_slot,
  input  logic        header_overwrite,
  output logic        header_room,
  output logic [4:0]  update_slot,
  output logic        update_overwrite,
  input  logic        update_done,
  input  logic        update_pending,

  output logic [1:0]  act_tile_chip_enable,
  output logic [1:0]  act_tile_write_enable,
  output logic [15:0] act_tile_address,
  output logic [1:0]  err_tile_chip_enable,
  output logic [1:0]  err_tile_write_enable,
  output logic [15:0] err_tile_address,

  output logic        feed_valid,
  output logic        feed_set,
  output logic [7:0]  feed_step,
  input  logic        c2_first,
  input  logic        c2_last,
  input  logic        pipeline_busy,

  output logic        drain_valid,
  output logic [3:0]  drain_word,
  input  logic        lane_valid,

  input  logic        readout_start,
  input  logic        readout_busy,
  output logic        idle,
  output logic [31:0] tiles,
  output logic [31:0] acc_cycles
);

  localparam int DRAIN_WORDS = 4 * ROWS;

  localparam logic [1:0] SET_FILLING   = 2'd0;
  localparam logic [1:0] SET_FULL      = 2'd1;
  localparam logic [1:0] SET_COMPUTING = 2'd2;

  logic [1:0] set_full;
  logic [1:0] set_computing;
  logic       compute_set;
  logic       start;
  logic       feed_end;
  logic [3:0] cooldown;

  logic [5:0] header_queue [3];
  logic [1:0] header_count;
  logic [1:0] header_tail;

  logic [1:0] act_tiles_waiting;
  logic [1:0] err_tiles_waiting;
  logic       tile_waiting;

  logic       acc_running;
  logic       acc_count;
  logic       acc_clk;
  logic       tiles_clk;

  // Track the state of each set
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [1:0] state;
    logic       act_done;
    logic       err_done;

    assign set_full[s]      = state == SET_FULL;
    assign set_computing[s] = state == SET_COMPUTING;
    assign act_set_open[s]  = (state == SET_FILLING) & !act_done;
    assign err_set_open[s]  = (state == SET_FILLING) & !err_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state    <= SET_FILLING;
        act_done <= 1'b0;
        err_done <= 1'b0;
      end else begin
        if (act_write & act_write_last & (act_write_set == s)) begin
          act_done <= 1'b1;
        end
        if (err_write & err_write_last & (err_write_set == s)) begin
          err_done <= 1'b1;
        end

        case (state)
          SET_FILLING: begin
            if (act_done & err_done) begin
              state    <= SET_FULL;
              act_done <= 1'b0;
              err_done <= 1'b0;
            end
          end
          SET_FULL: begin
            if (start & (compute_set == s)) begin
              state <= SET_COMPUTING;
            end
          end
          default: begin
            // Release at F0 of step 255. The first write into the set lands on the edge at which the
            // feeder captures that step's words and row exponents, so it cannot disturb them.
            if (feed_end & (feed_set == s)) begin
              state <= SET_FILLING;
            end
          end
        endcase
      end
    end
  end

  // Start the next full set once the drain has room and no readout runs
  assign start    = set_full[compute_set] & !feed_valid & (cooldown == 4'd0) & !readout_start & !readout_busy;
  assign feed_end = feed_valid & (feed_step == 8'd255);

  // Count the steps of the computing set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_set <= 1'b0;
      feed_valid  <= 1'b0;
      feed_set    <= 1'b0;
      feed_step   <= 8'd0;
      cooldown    <= 4'd0;
    end else begin
      if (start) begin
        compute_set <= !compute_set;
        feed_valid  <= 1'b1;
        feed_set    <= compute_set;
        feed_step   <= 8'd0;
      end else if (feed_valid) begin
        feed_step <= feed_step + 8'd1;
        // Hold off the next step 0 so that it reaches C1 with the last drain read
        if (feed_end) begin
          feed_valid <= 1'b0;
          cooldown   <= 4'(DRAIN_WORDS - 1);
        end
      end else if (cooldown != 4'd0) begin
        cooldown <= cooldown - 4'd1;
      end
    end
  end

  // Steer the tile SRAM ports
  for (genvar s = 0; s < 2; s++) begin : g_port
    logic feed_here;
    logic act_here;
    logic err_here;

    assign feed_here = feed_valid & (feed_set == s);
    assign act_here  = act_write & (act_write_set == s);
    assign err_here  = err_write & (err_write_set == s);

    assign act_tile_chip_enable[s]  = feed_here | act_here;
    assign act_tile_write_enable[s] = act_here;
    assign act_tile_address[8*s +: 8] = set_computing[s] ? feed_step : act_write_step;

    assign err_tile_chip_enable[s]  = feed_here | err_here;
    assign err_tile_write_enable[s] = err_here;
    assign err_tile_address[8*s +: 8] = set_computing[s] ? feed_step : err_write_step;
  end

  // Drain the accumulators after step 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_word  <= 4'd0;
    end else if (c2_last) begin
      drain_valid <= 1'b1;
      drain_word  <= 4'd0;
    end else if (drain_valid) begin
      drain_word <= drain_word + 4'd1;
      if (drain_word == 4'(DRAIN_WORDS - 1)) begin
        drain_valid <= 1'b0;
      end
    end
  end

  // Queue the headers, oldest first
  assign header_room      = header_count != 2'd3;
  assign update_slot      = header_queue[0][4:0];
  assign update_overwrite = header_queue[0][5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= 2'd0;
    end else begin
      header_count <= header_count + 2'(header_push) - 2'(update_done);
    end
  end

  // Shift on a pop and write a new header behind the last one. The write comes last,
  // so it wins over the shift when both reach the same entry.
  assign header_tail = update_done ? header_count - 2'd1 : header_count;

  always_ff @(posedge clk) begin
    if (update_done) begin
      header_queue[0] <= header_queue[1];
      header_queue[1] <= header_queue[2];
    end
    if (header_push) begin
      header_queue[header_tail] <= {header_overwrite, header_slot};
    end
  end

  // Count the tiles that each stream has delivered whole and that have not started. A tile
  // waits from its last beat on both streams, though its last block may still be in the quantizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_tiles_waiting <= 2'd0;
      err_tiles_waiting <= 2'd0;
    end else begin
      act_tiles_waiting <= act_tiles_waiting + 2'(act_tile_received) - 2'(start);
      err_tiles_waiting <= err_tiles_waiting + 2'(err_tile_received) - 2'(start);
    end
  end

  assign tile_waiting = (act_tiles_waiting != 2'd0) & (err_tiles_waiting != 2'd0);

  // Flag idle for the readout
  assign idle = !tile_waiting & !(|set_computing) & !pipeline_busy & !drain_valid & !lane_valid
              & !update_pending & !readout_busy & !readout_start;

  // Count every cycle from step 0 to step 255 in C2
  assign acc_count = c2_first | acc_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_running <= 1'b0;
    end else begin
      acc_running <= acc_count & !c2_last;
    end
  end

  wge_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_count | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      acc_cycles <= 32'd0;
    end else begin
      acc_cycles <= acc_cycles + 32'd1;
    end
  end

  // Count finished slot updates
  wge_clock_gate u_tiles_gate (
    .clk         (clk),
    .enable      (update_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    if (!rst_n) begin
      tiles <= 32'd0;
    end else begin
      tiles <= tiles + 32'd1;
    end
  end

endmodule
