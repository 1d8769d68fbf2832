--- a/rtl/pimd_regs.v
+++ b/rtl/pimd_regs.v
@@ -79,7 +79,7 @@
 
   localparam [31:0] ID_VALUE     = 32'h5049_4D44;
   localparam [31:0] PARAMS_VALUE = (S << 8) | (B << 4) | TAPS;
-  localparam [3:0]  REVISION     = 4'd1;
+  localparam [3:0]  REVISION     = 4'd2;
 
   // word addresses
   localparam [9:0] A_ID            = 10'h000;
@@ -245,7 +245,8 @@
         if (bridge_write) begin
           bresp_error <= !xfer_ack || xfer_slverr;
         end else begin
-          s_axi_rdata <= xfer_ack ? xfer_rdata | {15'd0, xfer_rdata_extra} : 32'd0;
+          s_axi_rdata <= xfer_ack ? xfer_rdata | {14'd0, xfer_rdata_extra[16], 1'b0, xfer_rdata_extra[15:0]} :
+                                    32'd0;
           rresp_error <= !xfer_ack || xfer_slverr;
         end
       end else if (write_pending) begin
@@ -319,21 +320,28 @@
   reg read_known;
   reg write_known;
   reg write_locked;
+  reg write_held;
 
   always @(*) begin
     read_known   = word_align;
     write_known  = word_align;
     write_locked = 1'b0;
+    write_held   = 1'b0;
     case (word)
       A_ID, A_PARAMS, A_STATUS, A_RESULT, A_UPDATE_CYCLES, A_CLIP_MASK, A_CAP_DATA:
         write_known = 1'b0;
-      A_ALIGN, A_GAIN, A_MIN_SEG, A_PIVOT:
+      A_ALIGN:
         write_locked = 1'b1;
+      A_GAIN, A_MIN_SEG, A_PIVOT: begin
+        write_locked = 1'b1;
+        write_held   = 1'b1;
+      end
       A_CTRL, A_CMD, A_IRQ_EN, A_IRQ_STATUS, A_CAP_ADDR:
         ;
       default:
         if (fd_tap_hit || shadow_hit) begin
           write_locked = 1'b1;
+          write_held   = 1'b1;
         end else if (active_hit) begin
           write_known = 1'b0;
         end else begin
@@ -344,6 +352,7 @@
   end
 
   // address decode, registered in the cycle after the request is taken
+  reg lock;
   reg dec_read_known;
   reg dec_write_known;
   reg dec_write_locked;
@@ -372,7 +381,9 @@
   always @(posedge transfer_clk) begin
     if (xfer_state == XF_DECODE) begin
       dec_read_known   <= read_known;
-      dec_write_known  <= write_known;
+      // LOCK refuses held settings here, one cycle ahead of perform; accesses are taken one at a time,
+      // so LOCK cannot change in between
+      dec_write_known  <= write_known && !(lock && write_held);
       dec_write_locked <= write_locked;
       dec_params       <= word == A_PARAMS;
       dec_status       <= word == A_STATUS && word_align;
@@ -424,11 +435,12 @@
     | ({32{dec_shadow}}        & coef_word(shadow_word))
     | ({32{dec_active}}        & coef_word(active_word));
 
-  // Fields added in revision 1 are read through a register of their own and merged into the response
-  // on the aclk side, so that the read data of the fields before them keeps its logic. REVISION has
-  // only its low bit set.
+  // Fields added in revisions 1 and 2 are read through a register of their own and merged into the
+  // response on the aclk side, so that the read data of the fields before them keeps its logic. REVISION
+  // has only bit 1 set, carried in the top bit of this register.
   wire [16:0] read_data_extra =
-      ({17{dec_params}}     & {REVISION[0], 16'd0})
+      ({17{dec_params}}     & {REVISION[1], 16'd0})
+    | ({17{dec_ctrl}}       & {15'd0, lock, 1'b0})
     | ({17{dec_irq_en}}     & {12'd0, irq_enable[4], 4'd0})
     | ({17{dec_irq_status}} & {12'd0, irq_status[4], 4'd0})
     | ({17{dec_out_sat}}    & {1'b0, out_sat_count});
@@ -460,6 +472,17 @@
   wire write_fd_tap     = do_write && dec_fd_tap;
   wire write_out_sat    = perform && xfer_write && out_sat_ok;
 
+  // LOCK is set from the registered terms of an accepted CTRL write, apart from the wide performed-write
+  // term, and cleared only by the core reset
+  wire lock_set = perform && xfer_write && dec_ctrl && dec_write_known && ready && xfer_low[1];
+
+  always @(posedge core_clk) begin
+    if (core_rst)
+      lock <= 1'b0;
+    else if (lock_set)
+      lock <= 1'b1;
+  end
+
   always @(posedge core_clk) begin
     if (core_rst) begin
       xfer_state  <= XF_IDLE;
