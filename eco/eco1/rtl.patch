--- a/rtl/ilex_top_registers.sv
+++ b/rtl/ilex_top_registers.sv
@@ -99,9 +99,14 @@
   logic                  ack_toggle_sync;
   logic                  ack_toggle_q;
   logic                  send;
+  logic                  log_error_enable;
+  logic                  log_kept;
   logic [1:0]            log_flags;
 
-  assign log_flags = log_valid ? {log_stale, !log_stale} : 2'b00;
+  // Fill errors are logged only under CONTROL[1]. Exact, since the tracker's
+  // log_stale is fill_drop, and fill_go and fill_drop never hold together.
+  assign log_kept  = log_valid && (log_error_enable || log_stale);
+  assign log_flags = log_kept ? {log_stale, !log_stale} : 2'b00;
   assign send      = batch_any_q && (send_toggle_q == ack_toggle_sync);
 
   always_ff @(posedge clk) begin
@@ -119,11 +124,11 @@
       send_info_q   <= batch_info_q;
       send_count_q  <= batch_count_q;
       send_toggle_q <= !send_toggle_q;
-      batch_any_q   <= log_valid;
+      batch_any_q   <= log_kept;
       batch_flags_q <= log_flags;
       batch_info_q  <= log_info;
-      batch_count_q <= COUNT_W'(log_valid);
-    end else if (log_valid) begin
+      batch_count_q <= COUNT_W'(log_kept);
+    end else if (log_kept) begin
       batch_any_q   <= 1'b1;
       batch_flags_q <= batch_flags_q | log_flags;
       if (!batch_any_q) begin
@@ -147,6 +152,7 @@
   // ===========================================================================
 
   logic                  control_q;
+  logic                  error_log_q;
   logic [1:0]            status_q;
   logic [INFO_W-1:0]     err_info_q;
   logic [15:0]           err_count_q;
@@ -173,13 +179,15 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       control_q    <= 1'b1;
+      error_log_q  <= 1'b1;
       status_q     <= '0;
       err_info_q   <= '0;
       err_count_q  <= '0;
       ack_toggle_q <= 1'b0;
     end else begin
       if (reg_write && (reg_addr == REG_CONTROL)) begin
-        control_q <= reg_wdata[0];
+        control_q   <= reg_wdata[0];
+        error_log_q <= reg_wdata[1];
       end
       if (arrive) begin
         ack_toggle_q <= send_toggle_sync;
@@ -197,8 +205,8 @@
 
   always_comb begin
     case (reg_addr)
-      REG_INFO:      reg_rdata = {8'd0, 8'h01, 8'(WB_SLOTS), 8'(MISS_ENTRIES)};
-      REG_CONTROL:   reg_rdata = {31'd0, control_q};
+      REG_INFO:      reg_rdata = {8'd0, 8'h02, 8'(WB_SLOTS), 8'(MISS_ENTRIES)};
+      REG_CONTROL:   reg_rdata = {30'd0, error_log_q, control_q};
       REG_STATUS:    reg_rdata = {30'd0, status_q};
       REG_ERR_INFO:  reg_rdata = {11'd0, err_info_q};
       REG_ERR_COUNT: reg_rdata = {16'd0, err_count_q};
@@ -206,8 +214,9 @@
     endcase
   end
 
-  // Control is quasi-static. Its synchronizer follows the ring reset, so a
-  // core reset alone leaves the control bits seen in clk unchanged.
+  // Control is quasi-static. Each bit has its own synchronizer, which follows
+  // the ring reset, so a core reset alone leaves the control bits seen in clk
+  // unchanged.
   ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_control_sync (
     .clk      (clk),
     .rst_n    (ring_rst_clk_n),
@@ -215,4 +224,11 @@
     .sync_out (log_stale_enable)
   );
 
+  ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_error_sync (
+    .clk      (clk),
+    .rst_n    (ring_rst_clk_n),
+    .async_in (error_log_q),
+    .sync_out (log_error_enable)
+  );
+
 endmodule
