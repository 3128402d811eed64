// Macro clock gating check

module wge_gating_check #(
  parameter string PIN = "clk",
  parameter int REPORTED = 10
) (
  input logic core_clk,
  input logic enable,
  input logic pin
);

  string name;
  longint core_edge = 0;
  longint cycles = 0;
  longint unknown = 0;
  longint accesses = 0;
  longint edges = 0;
  longint mismatches = 0;
  int window_edges = 0;
  logic enable_at_edge = 1'b0;
  bit edge_seen = 1'b0;
  bit enable_known = 1'b0;

  // Name the pin by its path below the bench's design instance
  function automatic string pin_name(string path);
    int dots = 0;
    int start = 0;
    int stop = 0;

    foreach (path[i]) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) start = i + 1;
        stop = i;
      end
    end
    return {path.substr(start, stop - 1), ".u_macro.", PIN};
  endfunction

  initial name = pin_name($sformatf("%m"));

  // Count the pin's rising edges
  always @(posedge pin) begin
    if (pin === 1'b1) window_edges++;
  end

  // Take the enable as it stood at the rising core edge
  always @(posedge core_clk) begin
    core_edge++;
    enable_at_edge = $sampled(enable);
    edge_seen = 1'b1;
  end

  // Close the cycle at the falling edge. The pin's edge of cycle N comes with rising edge N, so a window
  // from one falling edge to the next holds it whatever delta order the gate and the checker run in.
  // Cycles before the enable is first known (the reset still on its way through the synchronizer) are
  // counted as unknown and not judged. An unknown enable after that is a mismatch.
  always @(negedge core_clk) begin
    if (edge_seen) begin
      cycles++;
      edges += window_edges;
      if (!$isunknown(enable_at_edge)) enable_known = 1'b1;
      if (!enable_known) begin
        unknown++;
      end else begin
        if (enable_at_edge === 1'b1) accesses++;
        if ($isunknown(enable_at_edge) || window_edges != (enable_at_edge === 1'b1 ? 1 : 0)) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $error("gating: FAIL %s cycle %0d at %t: enable %b at the rising edge, %0d pin edges",
                   name, core_edge, $realtime, enable_at_edge, window_edges);
        end
      end
    end
    window_edges = 0;
    edge_seen = 1'b0;
  end

  // Report the counts, and fail on a mismatch or a pin that was never judged
  final begin
    $display("gating: pin %s cycles %0d unknown %0d accesses %0d edges %0d mismatches %0d",
             name, cycles, unknown, accesses, edges, mismatches);
    if (cycles == unknown) $error("gating: FAIL %s: no cycle judged in %0d", name, cycles);
    else if (mismatches != 0) $error("gating: FAIL %s: %0d mismatches in %0d cycles", name, mismatches, cycles);
  end

endmodule
