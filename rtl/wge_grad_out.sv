// Gradient readout

module wge_grad_out #(
  parameter int ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         readout_start,
  output logic         readout_busy,
  input  logic [3:0]   acc_read_enable,
  input  logic [27:0]  acc_read_address,
  output logic [3:0]   bank_read_enable,
  output logic [27:0]  bank_read_address,
  input  logic [255:0] bank_read_data,
  output logic         grad_tvalid,
  output logic [127:0] grad_tdata,
  output logic         grad_tlast,
  input  logic         grad_tready
);

  localparam int DEPTH = 3;
  localparam logic [2:0] LAST_BEAT = 3'(2 * ROWS - 1);

  logic running;
  logic issuing;
  logic [4:0] read_slot;
  logic [2:0] read_beat;
  logic read_last;
  logic read_issue;

  logic inflight;
  logic inflight_upper;
  logic inflight_last;

  logic [DEPTH-1:0] entry_valid;
  logic             pop;

  // Issue a read only while the queue is sure to have room for it
  // The condition uses registered state alone, so grad_tready never reaches the
  // bank read ports. Three entries sustain one beat a cycle with a read in flight.
  assign read_last = read_slot == 5'd31 && read_beat == LAST_BEAT;
  assign read_issue = issuing && !entry_valid[2] && !(entry_valid[1] && inflight);

  // Step through the slots, two banks a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      read_slot <= 5'd0;
      read_beat <= 3'd0;
    end else begin
      if (readout_start && !running) begin
        running <= 1'b1;
        issuing <= 1'b1;
        read_slot <= 5'd0;
        read_beat <= 3'd0;
      end else begin
        if (pop && grad_tlast) begin
          running <= 1'b0;
        end
        if (read_issue) begin
          if (read_last) begin
            issuing <= 1'b0;
          end
          if (read_beat == LAST_BEAT) begin
            read_beat <= 3'd0;
            read_slot <= read_slot + 5'd1;
          end else begin
            read_beat <= read_beat + 3'd1;
          end
        end
      end
    end
  end

  assign readout_busy = running;

  // Share the read ports with the slot update
  always_comb begin
    if (running) begin
      bank_read_enable = read_issue ? (read_beat[0] ? 4'b1100 : 4'b0011) : 4'b0000;
      bank_read_address = {4{read_slot, read_beat[2:1]}};
    end else begin
      bank_read_enable = acc_read_enable;
      bank_read_address = acc_read_address;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) running |-> acc_read_enable == 4'd0);

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
      inflight_upper <= 1'b0;
      inflight_last <= 1'b0;
    end else begin
      inflight <= read_issue;
      inflight_upper <= read_beat[0];
      inflight_last <= read_last;
    end
  end

  // Queue the beats, head first
  logic [128:0]     arriving;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] entry_load;

  assign arriving = {inflight_last, inflight_upper ? bank_read_data[255:128] : bank_read_data[127:0]};
  assign pop = entry_valid[0] && grad_tready;
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] data;

    if (i == 0) begin : g_head
      assign push_here[i] = inflight && !shifted_valid[i];
    end else begin : g_tail
      assign push_here[i] = inflight && !shifted_valid[i] && shifted_valid[i-1];
    end

    wge_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      assign entry_load[i] = push_here[i];

      always_ff @(posedge entry_clk) begin
        data <= arriving;
      end
    end else begin : g_inner
      assign entry_load[i] = push_here[i] || (pop && entry_valid[i+1]);

      always_ff @(posedge entry_clk) begin
        data <= push_here[i] ? arriving : g_entry[i+1].data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= shifted_valid[i] || push_here[i];
      end
    end
  end

  assign grad_tvalid = entry_valid[0];
  assign grad_tdata = g_entry[0].data[127:0];
  assign grad_tlast = entry_valid[0] && g_entry[0].data[128];

endmodule
