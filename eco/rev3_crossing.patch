--- a/rtl/wge_apb_regs.sv
+++ b/rtl/wge_apb_regs.sv
@@ -56,6 +56,11 @@
   logic [1:0]  request_select;
   logic        request_readout;
   logic        request_clear;
+  logic        qualifiers_loaded;
+  logic        load_qualifiers;
+  logic        flush_request;
+  logic        flush_done_sync;
+  logic        crossing_busy;
   logic        access_ready;
   logic        access_error;
   logic [31:0] access_data;
@@ -99,6 +104,8 @@
   logic [31:0] selected_value;
   logic [31:0] answer_value;
   logic        answer_clk;
+  logic        flush_sync;
+  logic [2:0]  flush_delay;
 
   // Decode the access
   assign word          = apb_paddr[11:2];
@@ -128,14 +135,31 @@
 
   assign core_in_reset = !core_running;
 
+  // An APB reset drops the request whatever the core has seen of it, so the core may still take it
+  // and answer late. The reset therefore raises a flush request, which the core returns only once its
+  // request synchronizer has seen the drop and any answer to the dropped request has risen. The flush
+  // is a four-phase handshake of its own, and until it has been returned and the return has fallen, no
+  // request rises and the qualifiers hold.
+  assign crossing_busy = flush_request | flush_done_sync;
+
+  // Load the qualifiers of an access that waits for the core, at least one edge before its request
+  // rises. They have no reset, since a dropped request may still be taken with them.
+  assign load_qualifiers = apb_rst_n & !crossing_busy & !core_in_reset & apb_psel & core_access
+                         & (access_state == ACCESS_IDLE | (access_state == ACCESS_WAIT & !qualifiers_loaded));
+
+  always_ff @(posedge apb_clk) begin
+    if (load_qualifiers) begin
+      request_select  <= core_select;
+      request_readout <= apb_pwrite & apb_pwdata[0];
+      request_clear   <= apb_pwrite & apb_pwdata[1];
+    end
+  end
+
   // Run the access
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
-      control_enable  <= 1'b1;
-      request         <= 1'b0;
-      request_select  <= SELECT_STATUS;
-      request_readout <= 1'b0;
-      request_clear   <= 1'b0;
+      control_enable <= 1'b1;
+      request        <= 1'b0;
 
       // Answer an access that is already on the bus and needs no core, so that it completes
       // at the first edge after the reset. The output AND keeps apb_pready low until then.
@@ -156,10 +180,8 @@
         ACCESS_IDLE: begin
           if (apb_psel) begin
             if (core_access & !core_in_reset) begin
-              access_state    <= ACCESS_WAIT;
-              request_select  <= core_select;
-              request_readout <= apb_pwrite & apb_pwdata[0];
-              request_clear   <= apb_pwrite & apb_pwdata[1];
+              access_state      <= ACCESS_WAIT;
+              qualifiers_loaded <= load_qualifiers;
             end else begin
               access_state <= ACCESS_DONE;
               access_ready <= 1'b1;
@@ -169,13 +191,15 @@
           end
         end
 
-        // Raise no request until the last one has been acknowledged down
+        // Raise no request until the last one has been acknowledged down and no flush is running
         ACCESS_WAIT: begin
           if (core_in_reset) begin
             access_state <= ACCESS_DONE;
             access_ready <= 1'b1;
             access_error <= 1'b1;
-          end else if (!acknowledge_sync & !refusal_sync) begin
+          end else if (!qualifiers_loaded) begin
+            qualifiers_loaded <= load_qualifiers;
+          end else if (!crossing_busy & !acknowledge_sync & !refusal_sync) begin
             access_state <= ACCESS_REQUEST;
             request      <= 1'b1;
           end
@@ -213,6 +237,22 @@
     end
   end
 
+  // Run the flush. A request rises only while the flush is idle, so a reset that drops one raises the
+  // flush at the same edge. A reset raises no flush while the last one's return is still high, and one
+  // that comes while a flush runs keeps it up, so a return can end only the flush that it answers:
+  // flush_request rises only while flush_done_sync reads 0, and falls only when it reads 1 out of reset.
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n) begin
+      if (flush_done_sync) begin
+        flush_request <= flush_request;
+      end else begin
+        flush_request <= 1'b1;
+      end
+    end else if (flush_done_sync) begin
+      flush_request <= 1'b0;
+    end
+  end
+
   assign apb_pready  = access_ready;
   assign apb_pslverr = access_error;
   assign apb_prdata  = access_data;
@@ -236,6 +276,12 @@
     .data_out (core_running)
   );
 
+  wge_sync u_flush_done_sync (
+    .clk      (apb_clk),
+    .data_in  (flush_delay[2]),
+    .data_out (flush_done_sync)
+  );
+
   // Bring the request and the enable into the core
   wge_sync u_request_sync (
     .clk      (core_clk),
@@ -249,6 +295,20 @@
     .data_out (enable)
   );
 
+  wge_sync u_flush_sync (
+    .clk      (core_clk),
+    .data_in  (flush_request),
+    .data_out (flush_sync)
+  );
+
+  // Return the flush three edges after it arrives. The request and the flush change at the same APB
+  // edge, so by then the request synchronizer has seen the drop, even if it took the request an edge
+  // later than the flush, and any acknowledge or refusal of the dropped request has already risen. The
+  // delay has no reset, so that the flush returns in a core reset too.
+  always_ff @(posedge core_clk) begin
+    flush_delay <= {flush_delay[1:0], flush_sync};
+  end
+
   // Take a request on its rise. The edge register resets to 1, so a request that is still high
   // after a core reset is answered with an error rather than carried out.
   assign take  = request_sync & !request_seen;
