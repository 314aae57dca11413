--- a/rtl/ilp_apb_regs.sv
+++ b/rtl/ilp_apb_regs.sv
@@ -88,6 +88,7 @@
   logic status_ack;
   logic error_flag;
   logic late_flag;
+  logic late_crossing;
 
   ilp_sync2 u_core_reset_sync (
     .clk (pclk),
@@ -127,7 +128,7 @@
   ilp_sync2 u_late_sync (
     .clk (pclk),
     .rst (rst_apb),
-    .d   (late_flag),
+    .d   (late_crossing),
     .q   (late_seen)
   );
 
@@ -470,10 +471,34 @@
   logic [2:0] irq_set;
   logic [2:0] irq_clear;
 
+  // Interrupts that a STATUS_CLR could hide
+  // The snapshot holds the flags that the clear found. A cleared condition
+  // reads low until the handshake ends, so an event in or after the clear's
+  // cycle rises again then, and one that rose before it but was not yet seen
+  // is taken when the write completes.
+  logic       status_tail;
+  logic       error_cleared;
+  logic       late_cleared;
+  logic       error_level;
+  logic       late_level;
+  logic       error_unseen;
+  logic       late_unseen;
+
+  assign status_tail   = status_payload_clear & ~status_request & status_ack_seen;
+  assign error_cleared = (status_payload_bits[0] | ~status_snapshot[2]) &
+                         (status_payload_bits[1] | ~status_snapshot[3]);
+  assign late_cleared  = status_payload_bits[2];
+  assign error_level   = error_seen & ~(status_tail & error_cleared);
+  assign late_level    = late_seen & ~(status_tail & late_cleared);
+  assign error_unseen  = status_done & status_payload_clear & error_cleared &
+                         (status_snapshot[2] | status_snapshot[3]) & ~error_seen_q;
+  assign late_unseen   = status_done & status_payload_clear & late_cleared &
+                         status_snapshot[4] & ~late_seen_q;
+
   // A core reset seen at the same time as the acknowledge cancels FRAME_DONE
   assign frame_done = frame_request & frame_ack_seen & ~core_in_reset;
-  assign irq_set    = {late_seen & ~late_seen_q & apb_warm[2],
-                       error_seen & ~error_seen_q & apb_warm[2],
+  assign irq_set    = {((late_level & ~late_seen_q) | late_unseen) & apb_warm[2],
+                       ((error_level & ~error_seen_q) | error_unseen) & apb_warm[2],
                        frame_done};
   assign irq_clear  = (reg_write && sel_irq_status) ? pwdata[2:0] : 3'd0;
 
@@ -484,8 +509,8 @@
       irq_status   <= '0;
       irq          <= 1'b0;
     end else begin
-      error_seen_q <= error_seen;
-      late_seen_q  <= late_seen;
+      error_seen_q <= error_level;
+      late_seen_q  <= late_level;
       irq_status   <= (irq_status & ~irq_clear) | irq_set;
       irq          <= |(irq_status & irq_enable);
     end
@@ -788,36 +813,40 @@
     end
   end
 
-  // A clear wins over an event in the same cycle
+  // An event wins over a clear in the same cycle. The interrupt levels trail
+  // the flags by one cycle, so a clear reaches the pclk domain only after
+  // its acknowledge.
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
-      err_token  <= 1'b0;
-      err_word   <= 1'b0;
-      late_flag  <= 1'b0;
-      late_count <= '0;
-      error_flag <= 1'b0;
+      err_token     <= 1'b0;
+      err_word      <= 1'b0;
+      late_flag     <= 1'b0;
+      late_count    <= '0;
+      error_flag    <= 1'b0;
+      late_crossing <= 1'b0;
     end else begin
-      if (status_clear && status_payload_bits[0]) begin
-        err_token <= 1'b0;
-      end else if (ev_err_token) begin
+      if (ev_err_token) begin
         err_token <= 1'b1;
+      end else if (status_clear && status_payload_bits[0]) begin
+        err_token <= 1'b0;
       end
-      if (status_clear && status_payload_bits[1]) begin
-        err_word <= 1'b0;
-      end else if (ev_err_word) begin
+      if (ev_err_word) begin
         err_word <= 1'b1;
+      end else if (status_clear && status_payload_bits[1]) begin
+        err_word <= 1'b0;
       end
-      if (status_clear && status_payload_bits[2]) begin
-        late_flag <= 1'b0;
-      end else if (ev_late) begin
+      if (ev_late) begin
         late_flag <= 1'b1;
+      end else if (status_clear && status_payload_bits[2]) begin
+        late_flag <= 1'b0;
       end
       if (status_clear && status_payload_bits[3]) begin
-        late_count <= '0;
+        late_count <= {15'd0, ev_late};
       end else if (ev_late && late_count != 16'hFFFF) begin
         late_count <= late_count + 16'd1;
       end
-      error_flag <= err_token | err_word;
+      error_flag    <= err_token | err_word;
+      late_crossing <= late_flag;
     end
   end
 
@@ -825,8 +854,11 @@
   // is taking it
   always_ff @(posedge core_bank_clk) begin
     if (status_go && !status_payload_clear) begin
-      status_snapshot <= {late_count, late_flag, err_word, err_token, ~core_idle,
-                          frame_active};
+      status_snapshot[20:5] <= late_count;
+      status_snapshot[1:0]  <= {~core_idle, frame_active};
+    end
+    if (status_go) begin
+      status_snapshot[4:2] <= {late_flag, err_word, err_token};
     end
   end
 
