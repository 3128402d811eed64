// APB registers

module wge_apb_regs #(
  parameter int ROWS = 4
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        enable,
  input  logic        nonfinite,
  input  logic        act_frame_error,
  input  logic        err_frame_error,
  input  logic        idle,
  input  logic        readout_busy,
  input  logic [31:0] tiles,
  input  logic [31:0] acc_cycles,
  output logic        readout_start
);

  localparam logic [31:0] ID_VALUE = {16'h5747, 8'h01, 8'(ROWS)};

  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CONTROL    = 10'd1;
  localparam logic [9:0] WORD_STATUS     = 10'd2;
  localparam logic [9:0] WORD_COMMAND    = 10'd3;
  localparam logic [9:0] WORD_TILES      = 10'd4;
  localparam logic [9:0] WORD_ACC_CYCLES = 10'd5;

  localparam logic [1:0] SELECT_STATUS     = 2'd0;
  localparam logic [1:0] SELECT_TILES      = 2'd1;
  localparam logic [1:0] SELECT_ACC_CYCLES = 2'd2;
  localparam logic [1:0] SELECT_COMMAND    = 2'd3;

  localparam logic [1:0] ACCESS_IDLE    = 2'd0;
  localparam logic [1:0] ACCESS_WAIT    = 2'd1;
  localparam logic [1:0] ACCESS_REQUEST = 2'd2;
  localparam logic [1:0] ACCESS_DONE    = 2'd3;

  // APB side
  logic [1:0]  access_state;
  logic        control_enable;
  logic        request;
  logic [1:0]  request_select;
  logic        request_readout;
  logic        request_clear;
  logic        access_ready;
  logic        access_error;
  logic [31:0] access_data;
  logic        acknowledge_sync;
  logic        refusal_sync;
  logic        core_running;
  logic        core_in_reset;

  logic [9:0]  word;
  logic        aligned;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_command;
  logic        is_tiles;
  logic        is_acc_cycles;
  logic        core_read;
  logic        command_write;
  logic        core_access;
  logic        mapped;
  logic        refused;
  logic [31:0] local_value;
  logic [1:0]  core_select;

  // Core side
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge;
  logic        refusal;
  logic        take;
  logic        stale;
  logic        command_taken;
  logic        readout_refused;
  logic        refuse;
  logic        clear;
  logic        nonfinite_flag;
  logic        act_frame_flag;
  logic        err_frame_flag;
  logic [31:0] status;
  logic [31:0] selected_value;
  logic [31:0] answer_value;
  logic        answer_clk;

  // Decode the access
  assign word          = apb_paddr[11:2];
  assign aligned       = apb_paddr[1:0] == 2'd0;
  assign is_id         = aligned & (word == WORD_ID);
  assign is_control    = aligned & (word == WORD_CONTROL);
  assign is_status     = aligned & (word == WORD_STATUS);
  assign is_command    = aligned & (word == WORD_COMMAND);
  assign is_tiles      = aligned & (word == WORD_TILES);
  assign is_acc_cycles = aligned & (word == WORD_ACC_CYCLES);

  assign core_read     = !apb_pwrite & (is_status | is_tiles | is_acc_cycles);
  assign command_write = apb_pwrite & is_command & apb_pstrb[0] & (apb_pwdata[0] | apb_pwdata[1]);
  assign core_access   = core_read | command_write;

  assign mapped  = is_id | is_control | is_status | is_command | is_tiles | is_acc_cycles;
  assign refused = !mapped | (apb_pwrite & (is_id | is_status | is_tiles | is_acc_cycles));

  assign local_value = (!apb_pwrite & is_id)      ? ID_VALUE
                     : (!apb_pwrite & is_control) ? {31'd0, control_enable}
                     : 32'd0;

  assign core_select = is_command ? SELECT_COMMAND
                     : is_tiles   ? SELECT_TILES
                     : is_acc_cycles ? SELECT_ACC_CYCLES
                     : SELECT_STATUS;

  assign core_in_reset = !core_running;

  // Run the access
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      control_enable  <= 1'b1;
      request         <= 1'b0;
      request_select  <= SELECT_STATUS;
      request_readout <= 1'b0;
      request_clear   <= 1'b0;

      // Answer an access that is already on the bus and needs no core, so that it completes
      // at the first edge after the reset. The output AND keeps apb_pready low until then.
      if (apb_psel & !core_access) begin
        access_state <= ACCESS_DONE;
        access_ready <= 1'b1;
        access_error <= refused;
        access_data  <= local_value;
      end else begin
        access_state <= ACCESS_IDLE;
        access_ready <= 1'b0;
        access_error <= 1'b0;
        access_data  <= 32'd0;
      end
    end else begin
      case (access_state)
        // Take an access in its setup cycle
        ACCESS_IDLE: begin
          if (apb_psel) begin
            if (core_access & !core_in_reset) begin
              access_state    <= ACCESS_WAIT;
              request_select  <= core_select;
              request_readout <= apb_pwrite & apb_pwdata[0];
              request_clear   <= apb_pwrite & apb_pwdata[1];
            end else begin
              access_state <= ACCESS_DONE;
              access_ready <= 1'b1;
              access_error <= refused | core_access;
              access_data  <= local_value;
            end
          end
        end

        // Raise no request until the last one has been acknowledged down
        ACCESS_WAIT: begin
          if (core_in_reset) begin
            access_state <= ACCESS_DONE;
            access_ready <= 1'b1;
            access_error <= 1'b1;
          end else if (!acknowledge_sync & !refusal_sync) begin
            access_state <= ACCESS_REQUEST;
            request      <= 1'b1;
          end
        end

        // Wait for the core's answer once the request is up, even across a core reset, because only
        // the core knows whether it took the request. It refuses every request that it sees in reset.
        ACCESS_REQUEST: begin
          if (refusal_sync) begin
            access_state <= ACCESS_DONE;
            access_ready <= 1'b1;
            access_error <= 1'b1;
            request      <= 1'b0;
          end else if (acknowledge_sync) begin
            access_state <= ACCESS_DONE;
            access_ready <= 1'b1;
            access_data  <= (request_select != SELECT_COMMAND) ? answer_value : 32'd0;
            request      <= 1'b0;
          end
        end

        // Complete in the access cycle, and write CONTROL only then
        default: begin
          if (apb_penable) begin
            access_state <= ACCESS_IDLE;
            access_ready <= 1'b0;
            access_error <= 1'b0;
            access_data  <= 32'd0;
            if (apb_pwrite & is_control & apb_pstrb[0]) begin
              control_enable <= apb_pwdata[0];
            end
          end
        end
      endcase
    end
  end

  assign apb_pready  = access_ready;
  assign apb_pslverr = access_error;
  assign apb_prdata  = access_data;

  // Bring the two acknowledges and the core reset into the APB domain
  wge_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  wge_sync u_refusal_sync (
    .clk      (apb_clk),
    .data_in  (refusal),
    .data_out (refusal_sync)
  );

  wge_sync u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // Bring the request and the enable into the core
  wge_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  wge_sync u_enable_sync (
    .clk      (core_clk),
    .data_in  (control_enable),
    .data_out (enable)
  );

  // Take a request on its rise. The edge register resets to 1, so a request that is still high
  // after a core reset is answered with an error rather than carried out.
  assign take  = request_sync & !request_seen;
  assign stale = request_sync & request_seen & !acknowledge & !refusal;

  assign command_taken   = take & (request_select == SELECT_COMMAND);
  assign readout_refused = request_readout & !idle;
  assign clear           = command_taken & request_clear;
  assign refuse          = stale | (command_taken & readout_refused);

  // Answer on one of two acknowledges. An error that follows a short core reset then raises a line
  // of its own, and never changes a bit that the APB side may be sampling with the first one. In
  // reset the core refuses whatever request it sees, so that no access waits for the reset to end.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen  <= 1'b1;
      acknowledge   <= 1'b0;
      refusal       <= request_sync;
      readout_start <= 1'b0;
    end else begin
      request_seen  <= request_sync;
      acknowledge   <= request_sync & (acknowledge | (take & !refuse));
      refusal       <= request_sync & (refusal | refuse);
      readout_start <= command_taken & request_readout & idle;
    end
  end

  // Hold the sticky status bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nonfinite_flag <= 1'b0;
      act_frame_flag <= 1'b0;
      err_frame_flag <= 1'b0;
    end else begin
      nonfinite_flag <= (nonfinite_flag & !clear) | nonfinite;
      act_frame_flag <= (act_frame_flag & !clear) | act_frame_error;
      err_frame_flag <= (err_frame_flag & !clear) | err_frame_error;
    end
  end

  assign status = {27'd0, readout_busy, idle, err_frame_flag, act_frame_flag, nonfinite_flag};

  always_comb begin
    case (request_select)
      SELECT_STATUS:     selected_value = status;
      SELECT_TILES:      selected_value = tiles;
      SELECT_ACC_CYCLES: selected_value = acc_cycles;
      default:           selected_value = 32'd0;
    endcase
  end

  // Load the answer only when a request is taken
  wge_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_value <= selected_value;
  end

endmodule
