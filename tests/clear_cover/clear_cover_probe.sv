// Saturation against CLEAR

module clear_cover_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic saturated,
  input logic clear,
  input logic saturated_flag
);

  int meetings = 0;
  int held = 0;

  // Count the cycles in which a saturation and a CLEAR meet, and the bit after each
  meet: cover property (@(posedge core_clk) disable iff (!core_rst_n) saturated && clear) begin
    meetings++;
    $display("[%t] clear_cover: a saturation meets a CLEAR", $realtime);
  end

  kept: cover property (@(posedge core_clk) disable iff (!core_rst_n) saturated && clear ##1 saturated_flag) begin
    held++;
    $display("[%t] clear_cover: SATURATED set in the next cycle", $realtime);
  end

  final $display("clear_cover: %0d cycles in which a saturation met a CLEAR, SATURATED set after %0d", meetings, held);

endmodule

bind wge_apb_regs clear_cover_probe u_clear_cover (.*);
