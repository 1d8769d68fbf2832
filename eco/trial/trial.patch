--- a/rtl/pimd_regs.v
+++ b/rtl/pimd_regs.v
@@ -292,6 +292,7 @@
   reg  [4:0]  irq_enable;
   reg  [4:0]  irq_status;
   reg  [15:0] out_sat_count;
+  reg         update_failed;
 
   wire [9:0]  word        = xfer_addr[11:2];
   wire        word_align  = xfer_addr[1:0] == 2'b00;
@@ -607,8 +608,10 @@
           end
 
         XF_PERFORM: begin
-          xfer_rdata       <= read_error ? 32'd0 : read_data;
+          // UPDATE_FAILED is merged past the access check, which never refuses a STATUS read, so that
+          // the spare gates need no access term
+          xfer_rdata       <= (read_error ? 32'd0 : read_data) | {24'd0, dec_status && update_failed, 7'd0};
           xfer_rdata_bank  <= ready ? bank_data : 24'd0;
           xfer_rdata_extra <= read_error && !out_sat_ok ? 17'd0 : read_data_extra;
         end
 
@@ -719,6 +722,15 @@
       irq_status <= (irq_status & ~irq_clear) | irq_events;
   end
 
+  // STATUS.UPDATE_FAILED, a trial of the spares that is never released: set by a failed or refused
+  // update, cleared only by the core reset
+  always @(posedge core_clk) begin
+    if (core_rst)
+      update_failed <= 1'b0;
+    else if (seq_ev_update_fail)
+      update_failed <= 1'b1;
+  end
+
   always @(posedge aclk) begin
     if (axi_rst)
       irq <= 1'b0;
