--- a/rtl/ilex_top_registers.sv
+++ b/rtl/ilex_top_registers.sv
@@ -107,23 +107,18 @@
   // log_stale is fill_drop, and fill_go and fill_drop never hold together.
   assign log_kept  = log_valid && (log_error_enable || log_stale);
   assign log_flags = log_kept ? {log_stale, !log_stale} : 2'b00;
-  assign send      = batch_any_q && (send_toggle_q == ack_toggle_sync);
+  // The core half sends only while the ring reset seen in clk is off, since
+  // that reset clears the batch in flight and the toggles on both sides.
+  assign send      = batch_any_q && (send_toggle_q == ack_toggle_sync) && ring_rst_clk_n;
 
+  // The batch being gathered takes the core reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       batch_any_q   <= 1'b0;
       batch_flags_q <= '0;
       batch_info_q  <= '0;
       batch_count_q <= '0;
-      send_flags_q  <= '0;
-      send_info_q   <= '0;
-      send_count_q  <= '0;
-      send_toggle_q <= 1'b0;
     end else if (send) begin
-      send_flags_q  <= batch_flags_q;
-      send_info_q   <= batch_info_q;
-      send_count_q  <= batch_count_q;
-      send_toggle_q <= !send_toggle_q;
       batch_any_q   <= log_kept;
       batch_flags_q <= log_flags;
       batch_info_q  <= log_info;
@@ -140,9 +135,25 @@
     end
   end
 
+  // The batch sent, its toggle and the acknowledge synchronizer belong to
+  // the crossing, which takes the ring reset alone
+  always_ff @(posedge clk) begin
+    if (!ring_rst_clk_n) begin
+      send_flags_q  <= '0;
+      send_info_q   <= '0;
+      send_count_q  <= '0;
+      send_toggle_q <= 1'b0;
+    end else if (send) begin
+      send_flags_q  <= batch_flags_q;
+      send_info_q   <= batch_info_q;
+      send_count_q  <= batch_count_q;
+      send_toggle_q <= !send_toggle_q;
+    end
+  end
+
   ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (ring_rst_clk_n),
     .async_in (ack_toggle_q),
     .sync_out (ack_toggle_sync)
   );
@@ -205,7 +216,7 @@
 
   always_comb begin
     case (reg_addr)
-      REG_INFO:      reg_rdata = {8'd0, 8'h02, 8'(WB_SLOTS), 8'(MISS_ENTRIES)};
+      REG_INFO:      reg_rdata = {8'd0, 8'h03, 8'(WB_SLOTS), 8'(MISS_ENTRIES)};
       REG_CONTROL:   reg_rdata = {30'd0, error_log_q, control_q};
       REG_STATUS:    reg_rdata = {30'd0, status_q};
       REG_ERR_INFO:  reg_rdata = {11'd0, err_info_q};
