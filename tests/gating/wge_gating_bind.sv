// Macro clock gating check, bound into the memory wrappers

bind wge_sram_256x64 wge_gating_check #(.PIN("clk")) u_gating_clk (
  .core_clk (clk),
  .enable   (chip_enable),
  .pin      (u_macro.clk)
);

bind wge_rf_128x64 wge_gating_check #(.PIN("wclk")) u_gating_wclk (
  .core_clk (clk),
  .enable   (write_enable),
  .pin      (u_macro.wclk)
);

bind wge_rf_128x64 wge_gating_check #(.PIN("rclk")) u_gating_rclk (
  .core_clk (clk),
  .enable   (read_enable),
  .pin      (u_macro.rclk)
);

bind wge_rf_64x64 wge_gating_check #(.PIN("wclk")) u_gating_wclk (
  .core_clk (clk),
  .enable   (write_enable),
  .pin      (u_macro.wclk)
);

bind wge_rf_64x64 wge_gating_check #(.PIN("rclk")) u_gating_rclk (
  .core_clk (clk),
  .enable   (read_enable),
  .pin      (u_macro.rclk)
);
