--- a/rtl/dammam_wge.sv
+++ b/rtl/dammam_wge.sv
@@ -124,6 +124,7 @@
   logic               update_overwrite;
   logic               update_done;
   logic               update_pending;
+  logic               saturated;
   logic [3:0]         bank_write_enable;
   logic [27:0]        bank_write_address;
   logic [255:0]       bank_write_data;
@@ -390,6 +391,7 @@
     .update_overwrite   (update_overwrite),
     .update_done        (update_done),
     .update_pending     (update_pending),
+    .saturated          (saturated),
     .bank_write_enable  (bank_write_enable),
     .bank_write_address (bank_write_address),
     .bank_write_data    (bank_write_data),
@@ -478,6 +480,7 @@
     .scan_en         (scan_en),
     .enable          (enable),
     .nonfinite       (nonfinite),
+    .saturated       (saturated),
     .act_frame_error (act_frame_error),
     .err_frame_error (err_frame_error),
     .idle            (idle),
--- a/rtl/wge_apb_regs.sv
+++ b/rtl/wge_apb_regs.sv
@@ -20,6 +20,7 @@
   input  logic        scan_en,
   output logic        enable,
   input  logic        nonfinite,
+  input  logic        saturated,
   input  logic        act_frame_error,
   input  logic        err_frame_error,
   input  logic        idle,
@@ -29,7 +30,7 @@
   output logic        readout_start
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5747, 8'h01, 8'(ROWS)};
+  localparam logic [31:0] ID_VALUE = {16'h5747, 8'h02, 8'(ROWS)};
 
   localparam logic [9:0] WORD_ID         = 10'd0;
   localparam logic [9:0] WORD_CONTROL    = 10'd1;
@@ -93,6 +94,7 @@
   logic        nonfinite_flag;
   logic        act_frame_flag;
   logic        err_frame_flag;
+  logic        saturated_flag;
   logic [31:0] status;
   logic [31:0] selected_value;
   logic [31:0] answer_value;
@@ -280,14 +282,19 @@
       nonfinite_flag <= 1'b0;
       act_frame_flag <= 1'b0;
       err_frame_flag <= 1'b0;
+      saturated_flag <= 1'b0;
     end else begin
       nonfinite_flag <= (nonfinite_flag & !clear) | nonfinite;
       act_frame_flag <= (act_frame_flag & !clear) | act_frame_error;
       err_frame_flag <= (err_frame_flag & !clear) | err_frame_error;
+      saturated_flag <= (saturated_flag & !clear) | saturated;
     end
   end
 
-  assign status = {27'd0, readout_busy, idle, err_frame_flag, act_frame_flag, nonfinite_flag};
+  // A saturation wins over a CLEAR in the same cycle
+  assert property (@(posedge core_clk) disable iff (!core_rst_n) saturated |=> saturated_flag);
+
+  assign status = {26'd0, saturated_flag, readout_busy, idle, err_frame_flag, act_frame_flag, nonfinite_flag};
 
   always_comb begin
     case (request_select)
--- a/rtl/wge_grad_acc.sv
+++ b/rtl/wge_grad_acc.sv
@@ -14,6 +14,7 @@
   input  logic         update_overwrite,
   output logic         update_done,
   output logic         update_pending,
+  output logic         saturated,
   output logic [3:0]   bank_write_enable,
   output logic [27:0]  bank_write_address,
   output logic [255:0] bank_write_data,
@@ -101,6 +102,8 @@
 
   // Convert and add in two lanes, even and odd gradient
   logic [31:0] lane_result [2];
+  logic [1:0]  conversion_saturated;
+  logic [1:0]  sum_saturated;
 
   for (genvar l = 0; l < 2; l++) begin : g_lane
     logic [23:0] accumulator;
@@ -165,6 +168,10 @@
       s2_stored <= read_word[32*l +: 32];
     end
 
+    // An exact conversion leaves the lowest mantissa bit 0, because |A| is at most 2^23 and so has at
+    // most 23 significant bits. The bit is therefore set exactly when the conversion saturated.
+    assign conversion_saturated[l] = s2_converted[0];
+
     // Order the operands by magnitude
     // An overwrite and a subnormal or zero gradient both enter as +0.
     logic [31:0] stored;
@@ -307,6 +314,8 @@
       end
     end
 
+    assign sum_saturated[l] = !s6_zero && final_exp >= 10'sd255;
+
     logic [31:0] s7_result;
 
     always_ff @(posedge stage_clk[7]) begin
@@ -323,6 +332,10 @@
     assign bank_write_data[64*k +: 64] = {lane_result[1], lane_result[0]};
   end
 
+  // Flag a saturation while its stage holds the word
+  assign saturated = (stage_valid[2] && conversion_saturated != 2'b00)
+                  || (stage_valid[6] && sum_saturated != 2'b00);
+
   assign update_done = stage_valid[STAGES] && g_stage[STAGES].word == LAST_WORD;
   assign update_pending = lane_valid || stage_valid != '0;
 
