// Dammam-WGE weight-gradient engine

module dammam_wge #(
  parameter int ARRAY_ROWS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         act_tvalid,
  input  logic [127:0] act_tdata,
  input  logic         act_tlast,
  output logic         act_tready,

  input  logic         err_tvalid,
  input  logic [127:0] err_tdata,
  input  logic         err_tlast,
  output logic         err_tready,

  output logic         grad_tvalid,
  output logic [127:0] grad_tdata,
  output logic         grad_tlast,
  input  logic         grad_tready,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ROWS = ARRAY_ROWS;

  logic               core_reset_n;
  logic               apb_reset_n;
  logic               enable;

  logic               act_ready;
  logic               act_beat_accepted;
  logic               act_tile_received;
  logic               err_tile_received;
  logic [7:0]         stream_lead;
  logic               err_ready;
  logic               grad_valid;
  logic [31:0]        prdata;
  logic               pready;
  logic               pslverr;

  logic               act_write;
  logic               act_write_set;
  logic [7:0]         act_write_step;
  logic [63:0]        act_write_data;
  logic               act_write_last;
  logic [1:0]         act_set_open;
  logic               header_push;
  logic [4:0]         header_slot;
  logic               header_overwrite;
  logic               header_room;
  logic               exponent_pop;
  logic               exponent_available;
  logic [7:0]         exponent_head;
  logic               act_frame_error;

  logic               quant_write_enable;
  logic [5:0]         quant_write_address;
  logic [63:0]        quant_write_data;
  logic               quant_read_enable;
  logic [5:0]         quant_read_address;
  logic [63:0]        quant_read_data;
  logic               err_write;
  logic               err_write_set;
  logic [7:0]         err_write_step;
  logic [63:0]        err_write_data;
  logic               err_write_last;
  logic [1:0]         err_set_open;
  logic               block_write;
  logic               block_write_set;
  logic [2:0]         block_write_index;
  logic [ROWS*8-1:0]  block_exponents;
  logic               nonfinite;
  logic               err_frame_error;

  logic [1:0]         act_tile_chip_enable;
  logic [1:0]         act_tile_write_enable;
  logic [15:0]        act_tile_address;
  logic [63:0]        act_tile0_data;
  logic [63:0]        act_tile1_data;
  logic [1:0]         err_tile_chip_enable;
  logic [1:0]         err_tile_write_enable;
  logic [15:0]        err_tile_address;
  logic [63:0]        err_tile0_data;
  logic [63:0]        err_tile1_data;

  logic               feed_valid;
  logic               feed_set;
  logic [7:0]         feed_step;
  logic               c2_first;
  logic               c2_last;
  logic               pipeline_busy;
  logic [ROWS-1:0]    step_valid;
  logic [ROWS-1:0]    step_first;
  logic [ROWS*64-1:0] act_mantissas;
  logic [ROWS*8-1:0]  err_mantissas;
  logic [ROWS*9-1:0]  product_exponents;

  logic               drain_valid;
  logic [3:0]         drain_word;
  logic               lane_valid;
  logic [3:0]         lane_word;
  logic [47:0]        lane_accumulators;
  logic [19:0]        lane_exponents;

  logic [4:0]         update_slot;
  logic               update_overwrite;
  logic               update_done;
  logic               update_pending;
  logic [3:0]         bank_write_enable;
  logic [27:0]        bank_write_address;
  logic [255:0]       bank_write_data;
  logic [3:0]         acc_read_enable;
  logic [27:0]        acc_read_address;
  logic [3:0]         bank_read_enable;
  logic [27:0]        bank_read_address;
  logic [255:0]       bank_read_data;

  logic               readout_start;
  logic               readout_busy;
  logic               idle;
  logic [31:0]        tiles;
  logic [31:0]        acc_cycles;

  // Synchronize the resets
  wge_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  wge_reset_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // Drop the handshakes with the synchronized reset. They fall one edge before the logic behind them
  // resets, so no transfer completes into logic in reset, and they change only after a clock edge.
  assign act_tready  = act_ready & core_reset_n;
  assign err_tready  = err_ready & core_reset_n;
  assign grad_tvalid = grad_valid & core_reset_n;
  assign apb_pready  = pready & apb_reset_n;
  assign apb_pslverr = pslverr & apb_reset_n;
  assign apb_prdata  = prdata & {32{apb_reset_n}};

  // Leave the scan outputs to the layout, which stitches the chains
  assign scan_out = 8'd0;

  // Take the activations
  wge_act_in u_act_in (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .act_tvalid         (act_tvalid),
    .act_tdata          (act_tdata[77:0]),
    .act_tlast          (act_tlast),
    .act_tready         (act_ready),
    .beat_accepted      (act_beat_accepted),
    .tile_received      (act_tile_received),
    .stream_lead        (stream_lead),
    .set_open           (act_set_open),
    .header_room        (header_room),
    .tile_write         (act_write),
    .tile_write_set     (act_write_set),
    .tile_write_step    (act_write_step),
    .tile_write_data    (act_write_data),
    .tile_write_last    (act_write_last),
    .header_push        (header_push),
    .header_slot        (header_slot),
    .header_overwrite   (header_overwrite),
    .exponent_pop       (exponent_pop),
    .exponent_available (exponent_available),
    .exponent_head      (exponent_head),
    .frame_error        (act_frame_error)
  );

  // Take and quantize the errors
  wge_err_quant #(
    .ROWS (ROWS)
  ) u_err_quant (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .err_tvalid         (err_tvalid),
    .err_tdata          (err_tdata),
    .err_tlast          (err_tlast),
    .err_tready         (err_ready),
    .act_beat_accepted  (act_beat_accepted),
    .stream_lead        (stream_lead),
    .tile_received      (err_tile_received),
    .rf_write_enable    (quant_write_enable),
    .rf_write_address   (quant_write_address),
    .rf_write_data      (quant_write_data),
    .rf_read_enable     (quant_read_enable),
    .rf_read_address    (quant_read_address),
    .rf_read_data       (quant_read_data),
    .set_open           (err_set_open),
    .exponent_available (exponent_available),
    .exponent_pop       (exponent_pop),
    .exponent_head      (exponent_head),
    .tile_write         (err_write),
    .tile_write_set     (err_write_set),
    .tile_write_step    (err_write_step),
    .tile_write_data    (err_write_data),
    .tile_write_last    (err_write_last),
    .block_write        (block_write),
    .block_write_set    (block_write_set),
    .block_write_index  (block_write_index),
    .block_exponents    (block_exponents),
    .nonfinite          (nonfinite),
    .frame_error        (err_frame_error)
  );

  wge_rf_64x64 u_quant_rf (
    .clk           (core_clk),
    .write_enable  (quant_write_enable),
    .write_address (quant_write_address),
    .write_data    (quant_write_data),
    .read_enable   (quant_read_enable),
    .read_address  (quant_read_address),
    .read_data     (quant_read_data)
  );

  // Run the tile sets
  wge_tile_ctrl #(
    .ROWS (ROWS)
  ) u_tile_ctrl (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .act_tile_received     (act_tile_received),
    .err_tile_received     (err_tile_received),
    .act_write             (act_write),
    .act_write_set         (act_write_set),
    .act_write_step        (act_write_step),
    .act_write_last        (act_write_last),
    .act_set_open          (act_set_open),
    .err_write             (err_write),
    .err_write_set         (err_write_set),
    .err_write_step        (err_write_step),
    .err_write_last        (err_write_last),
    .err_set_open          (err_set_open),
    .header_push           (header_push),
    .header_slot           (header_slot),
    .header_overwrite      (header_overwrite),
    .header_room           (header_room),
    .update_slot           (update_slot),
    .update_overwrite      (update_overwrite),
    .update_done           (update_done),
    .update_pending        (update_pending),
    .act_tile_chip_enable  (act_tile_chip_enable),
    .act_tile_write_enable (act_tile_write_enable),
    .act_tile_address      (act_tile_address),
    .err_tile_chip_enable  (err_tile_chip_enable),
    .err_tile_write_enable (err_tile_write_enable),
    .err_tile_address      (err_tile_address),
    .feed_valid            (feed_valid),
    .feed_set              (feed_set),
    .feed_step             (feed_step),
    .c2_first              (c2_first),
    .c2_last               (c2_last),
    .pipeline_busy         (pipeline_busy),
    .drain_valid           (drain_valid),
    .drain_word            (drain_word),
    .lane_valid            (lane_valid),
    .readout_start         (readout_start),
    .readout_busy          (readout_busy),
    .idle                  (idle),
    .tiles                 (tiles),
    .acc_cycles            (acc_cycles)
  );

  wge_sram_256x64 u_act_tile0 (
    .clk          (core_clk),
    .chip_enable  (act_tile_chip_enable[0]),
    .write_enable (act_tile_write_enable[0]),
    .address      (act_tile_address[7:0]),
    .write_data   (act_write_data),
    .read_data    (act_tile0_data)
  );

  wge_sram_256x64 u_act_tile1 (
    .clk          (core_clk),
    .chip_enable  (act_tile_chip_enable[1]),
    .write_enable (act_tile_write_enable[1]),
    .address      (act_tile_address[15:8]),
    .write_data   (act_write_data),
    .read_data    (act_tile1_data)
  );

  wge_sram_256x64 u_err_tile0 (
    .clk          (core_clk),
    .chip_enable  (err_tile_chip_enable[0]),
    .write_enable (err_tile_write_enable[0]),
    .address      (err_tile_address[7:0]),
    .write_data   (err_write_data),
    .read_data    (err_tile0_data)
  );

  wge_sram_256x64 u_err_tile1 (
    .clk          (core_clk),
    .chip_enable  (err_tile_chip_enable[1]),
    .write_enable (err_tile_write_enable[1]),
    .address      (err_tile_address[15:8]),
    .write_data   (err_write_data),
    .read_data    (err_tile1_data)
  );

  // Feed and run the array
  wge_feeder #(
    .ROWS (ROWS)
  ) u_feeder (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .feed_valid        (feed_valid),
    .feed_set          (feed_set),
    .feed_step         (feed_step),
    .act_tile0_data    (act_tile0_data),
    .act_tile1_data    (act_tile1_data),
    .err_tile0_data    (err_tile0_data[39:0]),
    .err_tile1_data    (err_tile1_data[39:0]),
    .block_write       (block_write),
    .block_write_set   (block_write_set),
    .block_write_index (block_write_index),
    .block_exponents   (block_exponents),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .act_mantissas     (act_mantissas),
    .err_mantissas     (err_mantissas),
    .product_exponents (product_exponents),
    .c2_first          (c2_first),
    .c2_last           (c2_last),
    .pipeline_busy     (pipeline_busy)
  );

  wge_mac_array #(
    .ROWS (ROWS)
  ) u_mac_array (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .act_mantissas     (act_mantissas),
    .err_mantissas     (err_mantissas),
    .product_exponents (product_exponents),
    .drain_valid       (drain_valid),
    .drain_word        (drain_word),
    .lane_valid        (lane_valid),
    .lane_word         (lane_word),
    .lane_accumulators (lane_accumulators),
    .lane_exponents    (lane_exponents)
  );

  // Update the slots
  wge_grad_acc #(
    .ROWS (ROWS)
  ) u_grad_acc (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_word          (lane_word),
    .lane_accumulators  (lane_accumulators),
    .lane_exponents     (lane_exponents),
    .update_slot        (update_slot),
    .update_overwrite   (update_overwrite),
    .update_done        (update_done),
    .update_pending     (update_pending),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .acc_read_enable    (acc_read_enable),
    .acc_read_address   (acc_read_address),
    .bank_read_data     (bank_read_data)
  );

  wge_rf_128x64 u_grad_bank0 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[6:0]),
    .write_data    (bank_write_data[63:0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[6:0]),
    .read_data     (bank_read_data[63:0])
  );

  wge_rf_128x64 u_grad_bank1 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[13:7]),
    .write_data    (bank_write_data[127:64]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[13:7]),
    .read_data     (bank_read_data[127:64])
  );

  wge_rf_128x64 u_grad_bank2 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[20:14]),
    .write_data    (bank_write_data[191:128]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[20:14]),
    .read_data     (bank_read_data[191:128])
  );

  wge_rf_128x64 u_grad_bank3 (
    .clk           (core_clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[27:21]),
    .write_data    (bank_write_data[255:192]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[27:21]),
    .read_data     (bank_read_data[255:192])
  );

  // Read the gradients out
  wge_grad_out #(
    .ROWS (ROWS)
  ) u_grad_out (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .readout_start     (readout_start),
    .readout_busy      (readout_busy),
    .acc_read_enable   (acc_read_enable),
    .acc_read_address  (acc_read_address),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .grad_tvalid       (grad_valid),
    .grad_tdata        (grad_tdata),
    .grad_tlast        (grad_tlast),
    .grad_tready       (grad_tready)
  );

  // Serve the registers
  wge_apb_regs #(
    .ROWS (ROWS)
  ) u_apb_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .nonfinite       (nonfinite),
    .act_frame_error (act_frame_error),
    .err_frame_error (err_frame_error),
    .idle            (idle),
    .readout_busy    (readout_busy),
    .tiles           (tiles),
    .acc_cycles      (acc_cycles),
    .readout_start   (readout_start)
  );

endmodule
