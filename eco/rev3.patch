--- a/rtl/dammam_wge.sv
+++ b/rtl/dammam_wge.sv
@@ -236,6 +236,7 @@
 
   wge_rf_64x64 u_quant_rf (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (quant_write_enable),
     .write_address (quant_write_address),
     .write_data    (quant_write_data),
@@ -295,6 +296,7 @@
 
   wge_sram_256x64 u_act_tile0 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (act_tile_chip_enable[0]),
     .write_enable (act_tile_write_enable[0]),
     .address      (act_tile_address[7:0]),
@@ -304,6 +306,7 @@
 
   wge_sram_256x64 u_act_tile1 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (act_tile_chip_enable[1]),
     .write_enable (act_tile_write_enable[1]),
     .address      (act_tile_address[15:8]),
@@ -313,6 +316,7 @@
 
   wge_sram_256x64 u_err_tile0 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (err_tile_chip_enable[0]),
     .write_enable (err_tile_write_enable[0]),
     .address      (err_tile_address[7:0]),
@@ -322,6 +326,7 @@
 
   wge_sram_256x64 u_err_tile1 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .chip_enable  (err_tile_chip_enable[1]),
     .write_enable (err_tile_write_enable[1]),
     .address      (err_tile_address[15:8]),
@@ -402,6 +407,7 @@
 
   wge_rf_128x64 u_grad_bank0 (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (bank_write_enable[0]),
     .write_address (bank_write_address[6:0]),
     .write_data    (bank_write_data[63:0]),
@@ -412,6 +418,7 @@
 
   wge_rf_128x64 u_grad_bank1 (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (bank_write_enable[1]),
     .write_address (bank_write_address[13:7]),
     .write_data    (bank_write_data[127:64]),
@@ -422,6 +429,7 @@
 
   wge_rf_128x64 u_grad_bank2 (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (bank_write_enable[2]),
     .write_address (bank_write_address[20:14]),
     .write_data    (bank_write_data[191:128]),
@@ -432,6 +440,7 @@
 
   wge_rf_128x64 u_grad_bank3 (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (bank_write_enable[3]),
     .write_address (bank_write_address[27:21]),
     .write_data    (bank_write_data[255:192]),
--- a/rtl/wge_rf_128x64.sv
+++ b/rtl/wge_rf_128x64.sv
@@ -1,7 +1,11 @@
 // Gradient bank, 128 x 64
+// Each clock pin of the macro is gated on its own port's enable, the write clock on the write enable
+// and the read clock on the read enable, so that a pin sees an edge only in the cycles of its port's
+// accesses. In scan shift both gates are held open, as every other gate is.
 
 module wge_rf_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -10,13 +14,30 @@
   output logic [63:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  wge_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  wge_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
--- a/rtl/wge_rf_64x64.sv
+++ b/rtl/wge_rf_64x64.sv
@@ -1,7 +1,11 @@
 // Quantizer register file, 64 x 64
+// Each clock pin of the macro is gated on its own port's enable, the write clock on the write enable
+// and the read clock on the read enable, so that a pin sees an edge only in the cycles of its port's
+// accesses. In scan shift both gates are held open, as every other gate is.
 
 module wge_rf_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
@@ -10,13 +14,30 @@
   output logic [63:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  wge_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  wge_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
--- a/rtl/wge_sram_256x64.sv
+++ b/rtl/wge_sram_256x64.sv
@@ -1,7 +1,10 @@
 // Tile SRAM, 256 x 64
+// The macro's clock pin is gated on the chip enable, so that it sees an edge only in the cycles of
+// its port's accesses. In scan shift the gate is held open, as every other gate is.
 
 module wge_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -9,8 +12,17 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  wge_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
