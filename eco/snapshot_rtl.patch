--- a/rtl/host_ingress.v
+++ b/rtl/host_ingress.v
@@ -279,7 +279,7 @@
         endcase
     end
 
-    assign register_known = (index <= 8'd12);
+    assign register_known = (index <= 8'd15);
     assign slot_in_range  = ({24'd0, index} < N_SLOTS);
     assign memory_select  = argument[2:0];
 
@@ -288,6 +288,9 @@
     reg  [15:0] bit_time;
     reg  [15:0] timeout;
     reg  [31:0] register_value;
+    reg  [31:0] snapshot_timestamp;
+    reg  [31:0] snapshot_rx_dwords;
+    reg  [31:0] snapshot_tx_dwords;
     reg         lane_skew_error;
     wire [31:0] status_word;
 
@@ -321,6 +324,9 @@
             4'd10:   register_value = timestamp;
             4'd11:   register_value = rx_dwords;
             4'd12:   register_value = tx_dwords;
+            4'd13:   register_value = snapshot_timestamp;
+            4'd14:   register_value = snapshot_rx_dwords;
+            4'd15:   register_value = snapshot_tx_dwords;
             default: register_value = 32'd0;
         endcase
     end
@@ -345,6 +351,36 @@
     assign event_overflow_clear  = register_read_cycle & (index == 8'd6);
     assign train_retries_clear   = register_read_cycle & (index == 8'd7);
 
+    // COUNTER SNAPSHOT
+    // A write to register 13 copies the three counters in the cycle in which
+    // it takes effect. The gate enable is the load condition itself, so the
+    // registers have no load mux of their own.
+    wire snapshot_take;
+    wire snapshot_enable;
+    wire snapshot_clk;
+
+    assign snapshot_take   = (state == STATE_REGISTER) & (opcode == OP_WRITE_REGISTER) & (index == 8'd13);
+    assign snapshot_enable = core_reset | snapshot_take;
+
+    clock_gate u_clock_gate_snapshot (
+        .clk         (core_clk),
+        .enable      (snapshot_enable),
+        .test_enable (scan_en),
+        .gated_clk   (snapshot_clk)
+    );
+
+    always @(posedge snapshot_clk) begin
+        if (core_reset) begin
+            snapshot_timestamp <= 32'd0;
+            snapshot_rx_dwords <= 32'd0;
+            snapshot_tx_dwords <= 32'd0;
+        end else begin
+            snapshot_timestamp <= timestamp;
+            snapshot_rx_dwords <= rx_dwords;
+            snapshot_tx_dwords <= tx_dwords;
+        end
+    end
+
     // MEMORY REQUESTS
     reg          memory_valid_q;
     reg          memory_write_q;
@@ -650,6 +686,9 @@
                                     status <= STATUS_REFUSED;
                                 end
                             end
+                            4'd13: begin
+                                // snapshot_take copies the counters
+                            end
                             default: begin
                                 status <= STATUS_REFUSED;
                             end
