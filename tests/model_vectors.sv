// Model vector printer

module wge_model_vectors;
  import wge_model_pkg::*;

  localparam int MAX_VECTORS = 65536;

  logic [87:0] vectors [MAX_VECTORS];
  beat_t words [STEPS + ERR_BEATS];
  beat_t act [STEPS];
  beat_t err [ERR_BEATS];
  logic [31:0] converted [MAX_GRADIENTS];
  bit nonfinite;
  string path;
  int count;
  int rows;
  cell_t state;
  logic [31:0] result;

  initial begin
    // Print the converted values of one tile
    if ($value$plusargs("tile=%s", path)) begin
      if (!$value$plusargs("rows=%d", rows)) rows = 4;
      $readmemh(path, words);
      foreach (act[i]) act[i] = words[i];
      foreach (err[i]) err[i] = words[STEPS + i];
      wge_arith::compute_tile(act, err, rows, converted, nonfinite);
      for (int g = 0; g < 8 * rows; g++) $display("tile %0d %h", g, converted[g]);
      $display("nonfinite %0d", nonfinite);
      $finish;
    end

    // Print one result a vector
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count))
      $fatal(1, "usage: +vectors=FILE +count=N or +tile=FILE");
    $readmemh(path, vectors, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      case (vectors[i][87:80])
        8'd0: begin
          state.acc = vectors[i][63:40];
          state.exponent = vectors[i][73:64];
          result = wge_arith::to_fp32(state);
        end
        8'd1: result = wge_arith::fp32_add(vectors[i][71:40], vectors[i][31:0]);
        8'd2: result = 32'(wge_arith::quantize_value(vectors[i][55:40], vectors[i][7:0]));
        default: $fatal(1, "bad vector kind %0d", vectors[i][87:80]);
      endcase
      $display("%0d %h", i, result);
    end
    $finish;
  end
endmodule
