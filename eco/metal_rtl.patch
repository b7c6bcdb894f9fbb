--- a/rtl/host_ingress.v
+++ b/rtl/host_ingress.v
@@ -292,9 +292,11 @@
     reg  [31:0] snapshot_rx_dwords;
     reg  [31:0] snapshot_tx_dwords;
     reg         lane_skew_error;
+    reg         lane_skew_seen;
+    wire        status_read;
     wire [31:0] status_word;
 
-    assign status_word = {21'd0, link_state, lane_skew_error, trace_bank_closed, deskew_aligned,
+    assign status_word = {20'd0, lane_skew_seen, link_state, lane_skew_error, trace_bank_closed, deskew_aligned,
                           (link_state == 3'd4), lane_lock, sweep_done};
 
     // The skew error outlives the overflow, which the next ordered set
@@ -309,9 +311,23 @@
         end
     end
 
+    // STATUS bit 11 holds a lane skew error until the host reads STATUS:
+    // set in each cycle after one in which bit 7 is set, cleared by the read
+    // of STATUS, which returns it as it stood before, unless bit 7 is set in
+    // the cycle of that read. A lane reset leaves it as it is.
+    always @(posedge core_clk) begin
+        if (core_reset) begin
+            lane_skew_seen <= 1'b0;
+        end else if (lane_skew_error) begin
+            lane_skew_seen <= 1'b1;
+        end else if (status_read) begin
+            lane_skew_seen <= 1'b0;
+        end
+    end
+
     always @(*) begin
         case (index[3:0])
-            4'd0:    register_value = 32'h4254_0001;
+            4'd0:    register_value = 32'h4254_0002;
             4'd1:    register_value = {26'd0, control};
             4'd2:    register_value = status_word;
             4'd3:    register_value = header_errors;
@@ -350,6 +366,7 @@
     assign trace_overflow_clear  = register_read_cycle & (index == 8'd5);
     assign event_overflow_clear  = register_read_cycle & (index == 8'd6);
     assign train_retries_clear   = register_read_cycle & (index == 8'd7);
+    assign status_read           = register_read_cycle & (index == 8'd2);
 
     // COUNTER SNAPSHOT
     // A write to register 13 copies the three counters in the cycle in which
