// Reset synchronizer

module wge_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;

  // Resample both edges of the port reset, so that the reset and everything it gates change
  // only after a clock edge
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  // Bypass in scan test so that the port controls every reset
  // The select is built from kit cells because synthesis otherwise writes it as a hazard-free
  // mux whose consensus term passes the raw reset to the registers with test_mode at 0.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst_out_n)
  );

endmodule
