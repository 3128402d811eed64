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

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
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
