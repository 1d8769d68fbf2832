diff --git a/rtl/pimd.v b/rtl/pimd.v
index 0220971..6b73d27 100644
--- a/rtl/pimd.v
+++ b/rtl/pimd.v
@@ -110,6 +110,7 @@ module pimd #(
   // injector
   wire [24*B-1:0] inj_shadow_bank;
   wire [24*B-1:0] inj_active_bank;
+  wire          inj_out_limited;
 
   // capture
   wire          cap_done;
@@ -229,6 +230,7 @@ module pimd #(
     .seq_ev_align_stale      (seq_ev_align_stale),
     .shadow_bank             (inj_shadow_bank),
     .active_bank             (inj_active_bank),
+    .out_limited             (inj_out_limited),
     .rb_req                  (regs_rb_req),
     .rb_stream               (regs_rb_stream),
     .rb_index                (regs_rb_index),
@@ -310,7 +312,8 @@ module pimd #(
     .shadow_wdata (seq_shadow_wdata),
     .swap         (seq_swap),
     .shadow_bank  (inj_shadow_bank),
-    .active_bank  (inj_active_bank)
+    .active_bank  (inj_active_bank),
+    .out_limited  (inj_out_limited)
   );
 
   pimd_capture #(
diff --git a/rtl/pimd_injector.v b/rtl/pimd_injector.v
index 9232af3..0240ef9 100644
--- a/rtl/pimd_injector.v
+++ b/rtl/pimd_injector.v
@@ -22,7 +22,8 @@ module pimd_injector #(
   input  [23:0]         shadow_wdata,
   input                 swap,
   output [48*TAPS-1:0]  shadow_bank,
-  output [48*TAPS-1:0]  active_bank
+  output [48*TAPS-1:0]  active_bank,
+  output reg            out_limited
 );
 
   localparam B = 2 * TAPS;
@@ -339,36 +340,53 @@ module pimd_injector #(
     end
   endfunction
 
+  function limited;
+    input [17:0] value;
+    limited = !(value[17:15] == 3'b000 || value[17:15] == 3'b111);
+  endfunction
+
   reg [31:0] sample_11;
+  reg [1:0]  limit_11;
 
   always @(posedge output_clk) begin
     if (rst) begin
       valid_11  <= 1'b0;
       sample_11 <= 32'd0;
+      limit_11  <= 2'd0;
     end else begin
       valid_11  <= valid_10;
       sample_11 <= {saturate(out_im), saturate(out_re)};
+      limit_11  <= {limited(out_im), limited(out_re)};
     end
   end
 
   // two-entry output buffer, head drives the port
   reg [31:0] head;
   reg [31:0] skid;
+  reg        head_limited;
+  reg        skid_limited;
 
   always @(posedge clk) begin
     if (rst) begin
-      head_valid <= 1'b0;
-      skid_valid <= 1'b0;
-      head       <= 32'd0;
-      skid       <= 32'd0;
+      head_valid   <= 1'b0;
+      skid_valid   <= 1'b0;
+      head         <= 32'd0;
+      skid         <= 32'd0;
+      head_limited <= 1'b0;
+      skid_limited <= 1'b0;
+      out_limited  <= 1'b0;
     end else begin
       if (!head_valid || pop) begin
-        head_valid <= skid_valid || push;
-        head       <= skid_valid ? skid : sample_11;
+        head_valid   <= skid_valid || push;
+        head         <= skid_valid ? skid : sample_11;
+        head_limited <= skid_valid ? skid_limited : |limit_11;
+      end
+      if (push && head_valid && !pop) begin
+        skid         <= sample_11;
+        skid_limited <= |limit_11;
       end
-      if (push && head_valid && !pop)
-        skid <= sample_11;
-      skid_valid <= (push && head_valid && !pop) || (skid_valid && !pop);
+      skid_valid  <= (push && head_valid && !pop) || (skid_valid && !pop);
+      out_limited <= pop && head_limited;
     end
   end
 
diff --git a/rtl/pimd_regs.v b/rtl/pimd_regs.v
index 11574e4..7a11550 100644
--- a/rtl/pimd_regs.v
+++ b/rtl/pimd_regs.v
@@ -64,6 +64,7 @@ module pimd_regs #(
 
   input      [24*2*TAPS-1:0] shadow_bank,
   input      [24*2*TAPS-1:0] active_bank,
+  input                      out_limited,
 
   output reg         rb_req,
   output reg         rb_stream,
@@ -77,6 +78,7 @@ module pimd_regs #(
 
   localparam [31:0] ID_VALUE     = 32'h5049_4D44;
   localparam [31:0] PARAMS_VALUE = (S << 8) | (B << 4) | TAPS;
+  localparam [3:0]  REVISION     = 4'd1;
 
   // word addresses
   localparam [9:0] A_ID            = 10'h000;
@@ -95,6 +97,7 @@ module pimd_regs #(
   localparam [9:0] A_CLIP_MASK     = 10'h00F;
   localparam [9:0] A_CAP_ADDR      = 10'h018;
   localparam [9:0] A_CAP_DATA      = 10'h019;
+  localparam [9:0] A_OUT_SAT       = 10'h01A;
 
   // aclk half: slave and bridge request
   reg         aw_held;
@@ -117,6 +120,7 @@ module pimd_regs #(
   reg         xfer_ack;
   reg         xfer_slverr;
   reg  [31:0] xfer_rdata;
+  reg  [16:0] xfer_rdata_extra;
 
   localparam [1:0] AXI_IDLE  = 2'd0;
   localparam [1:0] AXI_WAIT  = 2'd1;
@@ -209,7 +213,7 @@ module pimd_regs #(
               s_axi_bvalid <= 1'b1;
               axi_state    <= AXI_WRESP;
             end else begin
-              s_axi_rdata  <= xfer_ack ? xfer_rdata : 32'd0;
+              s_axi_rdata  <= xfer_ack ? xfer_rdata | {15'd0, xfer_rdata_extra} : 32'd0;
               rresp_error  <= !xfer_ack || xfer_slverr;
               s_axi_rvalid <= 1'b1;
               axi_state    <= AXI_RRESP;
@@ -252,8 +256,9 @@ module pimd_regs #(
 
   reg  [11:0] cap_index;
   reg         cap_stream;
-  reg  [3:0]  irq_enable;
-  reg  [3:0]  irq_status;
+  reg  [4:0]  irq_enable;
+  reg  [4:0]  irq_status;
+  reg  [15:0] out_sat_count;
 
   wire [9:0]  word        = xfer_addr[11:2];
   wire        word_align  = xfer_addr[1:0] == 2'b00;
@@ -325,6 +330,7 @@ module pimd_regs #(
   reg dec_irq_en;
   reg dec_irq_status;
   reg dec_cap_addr;
+  reg dec_out_sat;
   reg dec_fd_tap;
   reg dec_shadow;
   reg dec_active;
@@ -349,6 +355,7 @@ module pimd_regs #(
       dec_irq_en       <= word == A_IRQ_EN;
       dec_irq_status   <= word == A_IRQ_STATUS;
       dec_cap_addr     <= word == A_CAP_ADDR;
+      dec_out_sat      <= word == A_OUT_SAT && word_align;
       dec_fd_tap       <= fd_tap_hit;
       dec_shadow       <= shadow_hit;
       dec_active       <= active_hit;
@@ -374,8 +381,8 @@ module pimd_regs #(
     | ({32{dec_gain}}          & coef_word(gain))
     | ({32{dec_min_seg}}       & {27'd0, min_seg})
     | ({32{dec_pivot}}         & {27'd0, pivot_shift})
-    | ({32{dec_irq_en}}        & {28'd0, irq_enable})
-    | ({32{dec_irq_status}}    & {28'd0, irq_status})
+    | ({32{dec_irq_en}}        & {28'd0, irq_enable[3:0]})
+    | ({32{dec_irq_status}}    & {28'd0, irq_status[3:0]})
     | ({32{dec_update_cycles}} & {16'd0, seq_update_cycles})
     | ({32{dec_clip_mask}}     & {16'd0, seq_clip_mask})
     | ({32{dec_cap_addr}}      & {19'd0, cap_stream, cap_index})
@@ -383,11 +390,24 @@ module pimd_regs #(
     | ({32{dec_shadow}}        & coef_word(shadow_word))
     | ({32{dec_active}}        & coef_word(active_word));
 
+  // Fields added in revision 1 are read through a register of their own and merged into the response
+  // on the aclk side, so that the read data of the fields before them keeps its logic. REVISION has
+  // only its low bit set.
+  wire [16:0] read_data_extra =
+      ({17{dec_params}}     & {REVISION[0], 16'd0})
+    | ({17{dec_irq_en}}     & {12'd0, irq_enable[4], 4'd0})
+    | ({17{dec_irq_status}} & {12'd0, irq_status[4], 4'd0})
+    | ({17{dec_out_sat}}    & {1'b0, out_sat_count});
+
   // access checks; until READY only STATUS is read
   wire write_error  = !dec_write_known || (dec_write_locked && seq_busy) || !ready;
   wire read_error   = !dec_read_known || (dec_capture && seq_busy) || (!ready && !dec_status);
   wire access_error = xfer_write ? write_error : read_error;
 
+  // OUT_SAT is checked apart from the registers of revision 0, which take it for an unknown address
+  wire out_sat_ok   = dec_out_sat && ready;
+  wire answer_error = access_error && !out_sat_ok;
+
   // every access is performed in a cycle with solve_phase high, so settings that reach the divided
   // domains never change on one of their rising edges
   wire perform    = xfer_state == XF_PERFORM && solve_phase;
@@ -404,6 +424,7 @@ module pimd_regs #(
   wire write_irq_status = do_write && dec_irq_status;
   wire write_cap_addr   = do_write && dec_cap_addr;
   wire write_fd_tap     = do_write && dec_fd_tap;
+  wire write_out_sat    = perform && xfer_write && out_sat_ok;
 
   always @(posedge core_clk) begin
     if (core_rst) begin
@@ -431,10 +452,11 @@ module pimd_regs #(
               xfer_state <= XF_DECODE;
             end else begin
               // raised before the core side left reset: answered, never performed
-              xfer_rdata  <= 32'd0;
-              xfer_slverr <= 1'b1;
-              xfer_ack    <= 1'b1;
-              xfer_state  <= XF_ACK;
+              xfer_rdata       <= 32'd0;
+              xfer_rdata_extra <= 17'd0;
+              xfer_slverr      <= 1'b1;
+              xfer_ack         <= 1'b1;
+              xfer_state       <= XF_ACK;
             end
           end
 
@@ -443,8 +465,9 @@ module pimd_regs #(
 
         XF_PERFORM:
           if (perform) begin
-            xfer_rdata  <= access_error ? 32'd0 : read_data;
-            xfer_slverr <= access_error;
+            xfer_rdata       <= access_error ? 32'd0 : read_data;
+            xfer_rdata_extra <= answer_error ? 17'd0 : read_data_extra;
+            xfer_slverr      <= answer_error;
             if (do_readout) begin
               xfer_state <= XF_READBACK;
             end else begin
@@ -492,7 +515,7 @@ module pimd_regs #(
       gain        <= {12'd0, 12'h400};
       min_seg     <= 5'd8;
       pivot_shift <= 5'd12;
-      irq_enable  <= 4'd0;
+      irq_enable  <= 5'd0;
       fd_taps     <= {84'd0, 12'h400};
       cap_index   <= 12'd0;
       cap_stream  <= 1'b0;
@@ -508,7 +531,7 @@ module pimd_regs #(
       if (write_pivot)
         pivot_shift <= xfer_low[4:0];
       if (write_irq_en)
-        irq_enable <= xfer_low[3:0];
+        irq_enable <= xfer_low[4:0];
       // Each tap is written with a constant select. A variable part-select on the left becomes a
       // shift by a negative amount in the elaborated netlist, which simulates wrongly.
       for (tap = 0; tap < 8; tap = tap + 1)
@@ -524,13 +547,25 @@ module pimd_regs #(
     end
   end
 
+  // limited transmit samples; a sample counted in the cycle of a clearing write counts after it
+  wire out_sat_full = &out_sat_count;
+
+  always @(posedge core_clk) begin
+    if (core_rst)
+      out_sat_count <= 16'd0;
+    else if (write_out_sat)
+      out_sat_count <= {15'd0, out_limited};
+    else if (out_limited && !out_sat_full)
+      out_sat_count <= out_sat_count + 16'd1;
+  end
+
   // interrupt status, an event wins over its own clear
-  wire [3:0] irq_events = {seq_ev_align_stale, seq_ev_capture_done, seq_ev_update_fail, seq_ev_update_done};
-  wire [3:0] irq_clear  = write_irq_status ? xfer_low[3:0] : 4'd0;
+  wire [4:0] irq_events = {out_limited, seq_ev_align_stale, seq_ev_capture_done, seq_ev_update_fail, seq_ev_update_done};
+  wire [4:0] irq_clear  = write_irq_status ? xfer_low[4:0] : 5'd0;
 
   always @(posedge core_clk) begin
     if (core_rst)
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
     else
       irq_status <= (irq_status & ~irq_clear) | irq_events;
   end
diff --git a/tests/tb/pimd_tb.sv b/tests/tb/pimd_tb.sv
index d138ece..4db38eb 100644
--- a/tests/tb/pimd_tb.sv
+++ b/tests/tb/pimd_tb.sv
@@ -94,6 +94,7 @@ class pimd_bench;
   localparam logic [11:0] A_FD_TAP        = 12'h040;
   localparam logic [11:0] A_CAP_ADDR      = 12'h060;
   localparam logic [11:0] A_CAP_DATA      = 12'h064;
+  localparam logic [11:0] A_OUT_SAT       = 12'h068;
   localparam logic [11:0] A_SHADOW        = 12'h100;
   localparam logic [11:0] A_ACTIVE        = 12'h180;
 
@@ -109,6 +110,7 @@ class pimd_bench;
   localparam logic [31:0] IRQ_UPDATE_FAIL = 32'h2;
   localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h4;
   localparam logic [31:0] IRQ_ALIGN_STALE = 32'h8;
+  localparam logic [31:0] IRQ_OUT_SAT = 32'h10;
 
   localparam logic [31:0] CMD_CAPTURE = 32'h1;
   localparam logic [31:0] CMD_UPDATE = 32'h2;
@@ -121,6 +123,8 @@ class pimd_bench;
   localparam int SRC_ZERO = 1;
   localparam int SRC_CORNER = 2;
   localparam int SRC_IMPULSE = 3;
+  localparam int SRC_PEAKS = 4;
+  localparam int SRC_FIXED = 5;
 
   virtual pimd_tb_if vif;
   virtual pimd_tb_out_if dout;
@@ -216,6 +220,8 @@ class pimd_bench;
   real tone_phase [8];
   longint src_index;
   cint_t impulse_at [longint];
+  int peak_pct;
+  cint_t src_fixed;
 
   task set_tones(int count, real peak, real band);
     src_kind = SRC_TONES;
@@ -240,6 +246,11 @@ class pimd_bench;
     endcase
   endfunction
 
+  function int peak_value();
+    int v = 29000 + int'(rnd32() % 3769);
+    return (rnd32() & 1) ? v : -v - 1;
+  endfunction
+
   function cint_t next_source();
     cint_t s;
     real re = 0.0;
@@ -250,6 +261,12 @@ class pimd_bench;
         s.re = corner_value();
         s.im = corner_value();
       end
+      SRC_FIXED: s = src_fixed;
+      SRC_PEAKS: begin
+        int mode = (rnd_pct() < peak_pct) ? int'(rnd32() % 3) : 3;
+        s.re = (mode == 0 || mode == 1) ? peak_value() : int'(rnd32() % 16001) - 8000;
+        s.im = (mode == 0 || mode == 2) ? peak_value() : int'(rnd32() % 16001) - 8000;
+      end
       // Small samples give e2 = 0 and so no basis terms: only the planned impulses reach the Gram
       // store. The sample ahead of each impulse is zero, so that the path's memory term adds nothing
       // to it. Planning goes by the edge at which a sample will leave, which holds with no stall.
@@ -325,6 +342,9 @@ class pimd_bench;
   longint pending_from;
 
   injector_model chk_model;
+  out_sat_model sat_model;
+  longint sat_samples;
+  longint plain_samples;
   int chk_epoch;
   int chk_bank;
   longint checked;
@@ -350,7 +370,7 @@ class pimd_bench;
       out_rec_t outr;
       cint_t x, u, want;
       cint_t phi [MAX_B];
-      bit found;
+      bit found, limited;
       int lat;
 
       if (in_q[0].epoch < out_q[0].epoch) begin
@@ -386,13 +406,16 @@ class pimd_bench;
       while (chk_bank + 1 < banks.size() && banks[chk_bank + 1].epoch == inr.epoch &&
              inr.at_edge > banks[chk_bank + 1].from_edge)
         chk_bank++;
-      want = apply_correction(TAPS, x, phi, banks[chk_bank].coef, banks[chk_bank].enable);
+      correct_sample(TAPS, x, phi, banks[chk_bank].coef, banks[chk_bank].enable, want, limited);
       if (want != u) begin
         found = 1'b0;
         for (int j = chk_bank + 1; j < banks.size() && banks[j].epoch == inr.epoch; j++) begin
-          cint_t alt = apply_correction(TAPS, x, phi, banks[j].coef, banks[j].enable);
+          cint_t alt;
+          bit alt_limited;
+          correct_sample(TAPS, x, phi, banks[j].coef, banks[j].enable, alt, alt_limited);
           if (!found && alt == u) begin
             chk_bank = j;
+            limited = alt_limited;
             found = 1'b1;
           end
         end
@@ -400,6 +423,12 @@ class pimd_bench;
           fail($sformatf("tx_out at edge %0d is %s, expected %s for input %s accepted at edge %0d",
                          outr.at_edge, cstr(u), cstr(want), cstr(x), inr.at_edge));
       end
+      if (limited) begin
+        sat_model.leave(outr.at_edge);
+        sat_samples++;
+      end else begin
+        plain_samples++;
+      end
 
       lat = int'(outr.at_edge - inr.at_edge);
       if (lat < LATENCY)
@@ -504,7 +533,10 @@ class pimd_bench;
     end
     rst_prev = rst_last;
     rst_last = rst_low;
-    if (rst_low) inflight = 0;
+    if (rst_low) begin
+      inflight = 0;
+      sat_model.restart(e + 1);
+    end
 
     if (e % 256 == 0) check_stream();
   endtask
@@ -650,6 +682,7 @@ class pimd_bench;
   bit rd_open;
   longint last_issue_edge;
   longint last_ar_edge;
+  longint last_wr_edge;
 
   task axi_step();
     @(posedge vif.aclk);
@@ -697,6 +730,7 @@ class pimd_bench;
       cycles++;
       if (vif.s_axi_awvalid && dout.s_axi_awready === 1'b1) aw_done = 1'b1;
       if (vif.s_axi_wvalid && dout.s_axi_wready === 1'b1) w_done = 1'b1;
+      if (aw_done && w_done && !(aw_was && w_was)) last_wr_edge = last_issue_edge + 2 * cycles;
       if (vif.s_axi_arvalid && dout.s_axi_arready === 1'b1) begin
         ar_done = 1'b1;
         last_ar_edge = last_issue_edge + 2 * cycles;
@@ -843,6 +877,47 @@ class pimd_bench;
     end
   endtask
 
+  // irq changes with the edge after which each was seen
+  typedef struct {
+    longint at_edge;
+    bit level;
+  } irq_change_t;
+
+  irq_change_t irq_log [$];
+
+  task irq_monitor();
+    bit level = 1'b0;
+    wait (vif.config_done);
+    forever begin
+      core_step();
+      if (dout.irq === !level) begin
+        level = !level;
+        irq_log.push_back('{vif.core_cycle, level});
+      end
+    end
+  endtask
+
+  // level after edge 'from', then every change up to edge 'to'
+  function string irq_trace(longint from, longint to);
+    bit level = 1'b0;
+    string s = "low";
+    foreach (irq_log[i]) if (irq_log[i].at_edge <= from) level = irq_log[i].level;
+    if (level) s = "high";
+    foreach (irq_log[i])
+      if (irq_log[i].at_edge > from && irq_log[i].at_edge <= to) begin
+        if (irq_log[i].level) s = {s, ", up"};
+        else s = {s, ", down"};
+        s = {s, $sformatf(" at edge %0d", irq_log[i].at_edge)};
+      end
+    return s;
+  endfunction
+
+  // aclk rises with core_clk at every second edge, and is high after each of its own rising edges
+  function longint aclk_edge_after(longint at_edge);
+    longint phase = vif.aclk ? vif.core_cycle : vif.core_cycle + 1;
+    return (((at_edge + 1 - phase) & 1) == 0) ? at_edge + 1 : at_edge + 2;
+  endfunction
+
   // core edge after which irq was first seen high, or -1 if not by the limit
   task wait_irq(longint limit_edge, output longint seen);
     seen = -1;
@@ -1397,7 +1472,7 @@ class pimd_bench;
     logic [1:0] bresp, rresp;
     int bc, rc;
     cint_t coef [MAX_B];
-    logic [11:0] unlisted [10] = '{12'h008, 12'h00C, 12'h068, 12'h0FC, 12'h110, 12'h190, 12'h200, 12'hFFC, 12'h011, 12'h013};
+    logic [11:0] unlisted [10] = '{12'h008, 12'h00C, 12'h06C, 12'h0FC, 12'h110, 12'h190, 12'h200, 12'hFFC, 12'h011, 12'h013};
     logic [11:0] read_only [9] = '{A_ID, A_PARAMS, A_STATUS, A_RESULT, A_UPDATE_CYCLES, A_CLIP_MASK, A_CAP_DATA,
                                    A_ACTIVE, A_ACTIVE + 12};
 
@@ -1405,7 +1480,7 @@ class pimd_bench;
 
     // reset values
     read_expect(A_ID, 32'h50494D44, "reset value");
-    read_expect(A_PARAMS, 32'h00001042, "reset value");
+    read_expect(A_PARAMS, 32'h00011042, "reset value");
     read_expect(A_CTRL, 32'h0, "reset value");
     read_expect(A_CMD, 32'h0, "reset value");
     read_expect(A_STATUS, 32'h1, "reset value");
@@ -1447,7 +1522,7 @@ class pimd_bench;
     read_expect(A_PIVOT, 32'h3, "PIVOT field");
     reg_write(A_PIVOT, 32'hC);
     reg_write(A_IRQ_EN, 32'hFFFF_FFFF);
-    read_expect(A_IRQ_EN, 32'hF, "IRQ_EN field");
+    read_expect(A_IRQ_EN, 32'h1F, "IRQ_EN field");
     reg_write(A_IRQ_EN, 32'h0);
     for (int j = 0; j < FD_TAPS; j++) begin
       reg_write(A_FD_TAP + 4 * j, 32'hFFFF_F800 + j);
@@ -1844,6 +1919,7 @@ class pimd_bench;
     reg_write(A_GAIN, pack_coef(inverse_gain()));
     set_ctrl(1'b1);
     stream_on();
+    idle_reset();
     link_on = 1'b1;
     wait_cycles(600);
     align_link(PATH_DELAY);
@@ -1880,9 +1956,47 @@ class pimd_bench;
     finish_update(RESULT_CAPTURE, code);
     expect_status(ST_ALIGN_STALE, 1'b1, "after the orx reset");
     wait_cycles(200);
+    reset_pairs();
     finish_test();
   endtask
 
+  // with the link idle the FIFO never starts, so flushing it is neither a start nor a slip
+  task idle_reset();
+    logic [31:0] v;
+    bit valid;
+    wait_cycles(200);
+    run_capture(valid);
+    if (valid) fail("capture reported valid with the link idle");
+    reg_write(A_ALIGN, 32'h0);
+    expect_status(ST_ALIGN_STALE, 1'b0, "ALIGN written with the link idle");
+    reg_write(A_IRQ_STATUS, 32'hF);
+    orx_reset(4);
+    wait_cycles(100);
+    reg_read(A_STATUS, v);
+    if (v[ST_ALIGN_STALE] !== 1'b0 || v[ST_EVENT] !== 1'b0 || v[ST_FIFO_RUN] !== 1'b0)
+      fail($sformatf("STATUS 0x%02h after an orx reset with the link idle", v[7:0]));
+    read_expect(A_IRQ_STATUS, 32'h0, "orx reset with the link idle");
+  endtask
+
+  // a one-cycle reset, then a four-cycle one 1 to 16 orx_clk cycles later with the link running, so
+  // that the second one meets every state of the flush handshake of the first
+  task reset_pairs();
+    logic [31:0] v;
+    for (int gap = 1; gap <= 16; gap++) begin
+      @(posedge vif.orx_clk);
+      orx_rst_req = 1'b1;
+      @(posedge vif.orx_clk);
+      orx_rst_req = 1'b0;
+      repeat (gap - 1) @(posedge vif.orx_clk);
+      orx_reset(4);
+      wait_cycles(200);
+      reg_read(A_STATUS, v);
+      if (v[ST_FIFO_RUN] !== 1'b1)
+        fail($sformatf("FIFO not running 200 cycles after two orx resets %0d orx_clk cycles apart, STATUS 0x%02h",
+                       gap, v[7:0]));
+    end
+  endtask
+
   task test_fifo();
     logic [31:0] v;
     bit valid, ok;
@@ -2191,6 +2305,8 @@ class pimd_bench;
     set_path(1.0, 0.0, 0.0263, -0.0161, 0.0199, 0.0100);
     impulse_update(0, RESULT_OK);
     wait_cycles(100);
+    factor_range();
+    pivot_shift_high();
     finish_test();
   endtask
 
@@ -2360,6 +2476,13 @@ class pimd_bench;
     write_bank(coef);
     swap_bank();
     wait_cycles(300);
+
+    // the extreme banks drive sat_16, and the zero bank ends the additions
+    $display("corners: %0d limited and %0d unlimited samples", sat_samples, plain_samples);
+    if (sat_samples == 0) fail("stimulus: no limited samples in the corner stream");
+    check_out_sat("corner stream", 1'b1);
+    check_sat_flag("corner stream");
+    out_sat_checks();
     finish_test();
   endtask
 
@@ -2436,6 +2559,7 @@ class pimd_bench;
     if (!valid) fail("clean capture invalid after the failed update");
     stall_ahead();
     wait_cycles(100);
+    capture_end_clear();
     finish_test();
   endtask
 
@@ -2480,6 +2604,569 @@ class pimd_bench;
       fail($sformatf("capture invalid with one sink stall on edge %0d, ahead of its first sample", stall_edge));
   endtask
 
+  // output saturation
+
+  localparam int MEET_SPAN = 34;
+
+  function cint_t full_scale();
+    return cval(-32768, -32768);
+  endfunction
+
+  // the read is performed between its address handshake and its response
+  task check_out_sat(string what, bit quiet);
+    logic [31:0] v, lo, hi;
+    reg_read(A_OUT_SAT, v);
+    check_stream();
+    lo = sat_model.count_reg(last_issue_edge + 2);
+    hi = sat_model.count_reg(vif.core_cycle);
+    if (quiet && lo != hi) fail($sformatf("stimulus: limited samples added during the OUT_SAT read (%s)", what));
+    if (!(v >= lo && v <= hi))
+      fail($sformatf("%s: OUT_SAT reads 0x%08h, the model gives %0d to %0d", what, v, lo, hi));
+  endtask
+
+  task check_sat_flag(string what);
+    logic [31:0] v, want;
+    reg_read(A_IRQ_STATUS, v);
+    check_stream();
+    want = sat_model.flag(vif.core_cycle) ? IRQ_OUT_SAT : 32'h0;
+    if (sat_model.flag(last_issue_edge + 2) != sat_model.flag(vif.core_cycle))
+      fail($sformatf("stimulus: limited sample added during the IRQ_STATUS read (%s)", what));
+    if (v !== want) fail($sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", what, v, want));
+  endtask
+
+  // both clears are issued only while no limited sample is added, so the model can take any edge
+  // between the handshake and the response as the one the clear was performed at
+  task clear_out_sat(logic [31:0] data);
+    reg_write(A_OUT_SAT, data);
+    check_stream();
+    if (sat_model.added_before(vif.core_cycle) != sat_model.added_before(last_issue_edge + 2))
+      fail("stimulus: limited samples added during the OUT_SAT write");
+    sat_model.clear_count(last_issue_edge + 2);
+  endtask
+
+  task clear_sat_flag();
+    reg_write(A_IRQ_STATUS, IRQ_OUT_SAT);
+    check_stream();
+    if (sat_model.added_before(vif.core_cycle) != sat_model.added_before(last_issue_edge + 2))
+      fail("stimulus: limited sample added during the IRQ_STATUS write");
+    sat_model.clear_flag(last_issue_edge + 2);
+  endtask
+
+  task settle_impulses();
+    longint last = vif.core_cycle;
+    foreach (impulse_at[t]) if (t > last) last = t;
+    while (vif.core_cycle < last + 8) core_step();
+    impulse_at.delete();
+    check_stream();
+  endtask
+
+  task impulse_bank();
+    cint_t coef [MAX_B];
+    foreach (coef[k]) coef[k] = '{0, 0};
+    coef[0] = cval(2047, 0);
+    write_bank(coef);
+    swap_bank();
+  endtask
+
+  task sat_mixed();
+    cint_t coef [MAX_B];
+    longint sat0, plain0, limited, plain;
+    logic [3:0] strobes [3] = '{4'hE, 4'h7, 4'h0};
+
+    foreach (coef[k]) coef[k] = '{0, 0};
+    coef[0] = cval(2047, 0);
+    coef[1] = cval(-700, 500);
+    coef[2] = cval(1800, -300);
+    coef[3] = cval(400, 900);
+    write_bank(coef);
+    swap_bank();
+    sat0 = sat_samples;
+    plain0 = plain_samples;
+
+    // stream settings change on a clock edge, ahead of the driver
+    wait_cycles(1);
+    src_kind = SRC_PEAKS;
+    peak_pct = 40;
+    gap_pct = 25;
+    stall_pct = 35;
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(300 + int'(rnd32() % 300));
+      check_out_sat("under stalls and gaps", 1'b0);
+    end
+
+    // long stall, then a sink that answers valid
+    force_stall = 1'b1;
+    wait_cycles(40);
+    force_stall = 1'b0;
+    stall_pct = 0;
+    ready_after_valid = 1'b1;
+    wait_cycles(800);
+    ready_after_valid = 1'b0;
+    stall_pct = 60;
+    wait_cycles(800);
+    check_out_sat("sink answering valid", 1'b0);
+
+    src_kind = SRC_IMPULSE;
+    stall_pct = 0;
+    gap_pct = 0;
+    wait_cycles(64);
+    check_out_sat("after the stream", 1'b1);
+    check_sat_flag("after the stream");
+    axi_reset(4);
+    check_out_sat("after an AXI reset", 1'b1);
+    limited = sat_samples - sat0;
+    plain = plain_samples - plain0;
+    $display("out_sat: %0d limited and %0d unlimited samples under stalls and gaps", limited, plain);
+    if (limited * 10 < limited + plain || plain * 10 < limited + plain)
+      fail($sformatf("stimulus: %0d limited and %0d unlimited samples", limited, plain));
+
+    // partial writes are refused, any full write clears
+    foreach (strobes[i]) write_expect(A_OUT_SAT, 32'h0, strobes[i], SLVERR);
+    check_out_sat("after refused writes", 1'b1);
+    clear_out_sat(32'hFFFF_FFFF);
+    read_expect(A_OUT_SAT, 32'h0, "after a write of 0xFFFFFFFF");
+    clear_sat_flag();
+    check_sat_flag("after W1C");
+  endtask
+
+  // one limited sample planned for edge 'leave' and held at the output for 'hold' cycles, with the
+  // edge it left at and the edge after which irq was first seen high
+  task irq_trial(longint leave, int hold, output longint left, output longint rise);
+    longint sat_before = sat_samples;
+    rise = -1;
+    impulse_at[leave] = full_scale();
+    fork
+      begin
+        if (hold > 0) begin
+          while (vif.core_cycle < leave - 1) @(posedge vif.core_clk);
+          #(period_ns * 0.1);
+          force_stall = 1'b1;
+          repeat (hold) @(posedge vif.core_clk);
+          #(period_ns * 0.1);
+          force_stall = 1'b0;
+        end
+      end
+      begin
+        while (rise < 0 && vif.core_cycle < leave + hold + 64) begin
+          core_step();
+          if (dout.irq === 1'b1) rise = vif.core_cycle;
+        end
+      end
+    join
+    settle_impulses();
+    left = sat_model.last_leave();
+    if (sat_samples != sat_before + 1 || left != leave + hold)
+      fail($sformatf("stimulus: %0d limited samples, the last at edge %0d, planned one at edge %0d",
+                     sat_samples - sat_before, left, leave + hold));
+  endtask
+
+  // the status bit is set at the edge after the one the sample leaves at, and irq follows at the
+  // first aclk edge after that
+  task sat_irq();
+    longint left, rise, want;
+    int holds [6] = '{0, 0, 5, 6, 17, 0};
+    string lags = "";
+
+    // not enabled
+    reg_write(A_IRQ_EN, 32'hF);
+    axi_step();
+    irq_trial(vif.core_cycle + 40, 0, left, rise);
+    if (rise >= 0) fail($sformatf("irq rose at edge %0d with IRQ_EN.OUT_SAT clear", rise));
+    check_sat_flag("limited sample with IRQ_EN.OUT_SAT clear");
+    reg_write(A_IRQ_STATUS, 32'hF);
+    check_sat_flag("W1C of the other bits");
+    reg_write(A_IRQ_EN, 32'h1F);
+    wait_cycles(4);
+    if (dout.irq !== 1'b1) fail("irq low with IRQ_STATUS.OUT_SAT set and enabled");
+    clear_sat_flag();
+    check_sat_flag("after W1C");
+    wait_cycles(4);
+    if (dout.irq !== 1'b0) fail("irq high after IRQ_STATUS.OUT_SAT was cleared");
+
+    // both aclk phases, with and without a wait at the output
+    reg_write(A_IRQ_EN, IRQ_OUT_SAT);
+    foreach (holds[i]) begin
+      axi_step();
+      if (dout.irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
+      irq_trial(vif.core_cycle + 40 + i - holds[i], holds[i], left, rise);
+      want = aclk_edge_after(left + 1);
+      if (rise < 0) begin
+        fail($sformatf("irq did not rise after a limited sample left at edge %0d", left));
+      end else begin
+        lags = {lags, $sformatf(" %0d", rise - left)};
+        if (rise != want)
+          fail($sformatf("irq rose at edge %0d after a limited sample left at edge %0d, expected at edge %0d",
+                         rise, left, want));
+      end
+      check_sat_flag("limited sample with IRQ_EN.OUT_SAT set");
+      clear_sat_flag();
+      wait_cycles(4);
+      if (dout.irq !== 1'b0) fail("irq high after IRQ_STATUS.OUT_SAT was cleared");
+    end
+    $display("out_sat: irq rises%s core edges after the leave edge (held at the output 0 0 5 6 17 0)", lags);
+    reg_write(A_IRQ_EN, 32'h0);
+    check_out_sat("after the interrupt trials", 1'b1);
+  endtask
+
+  // a read or a write taken by the idle slave at a fixed aclk edge, and a limited sample that
+  // leaves 'offset' edges after the issue edge; a fresh OUT_SAT trial starts from a count of 2
+  task meet_trial(bit on_flag, bit do_write, int offset, bit fresh, output logic [31:0] value, output longint issue,
+                  output longint taken);
+    logic [11:0] addr = on_flag ? A_IRQ_STATUS : A_OUT_SAT;
+    logic [31:0] data = on_flag ? IRQ_OUT_SAT : rnd32();
+    logic [1:0] bresp, rresp;
+    logic [31:0] rdata;
+    int bc, rc, want;
+    longint sat_before;
+
+    if (fresh && on_flag) clear_sat_flag();
+    if (fresh && !on_flag) clear_out_sat(rnd32());
+    sat_before = sat_samples;
+    axi_step();
+    issue = vif.core_cycle + 40;
+    if (fresh && !on_flag) begin
+      impulse_at[issue - 12] = full_scale();
+      impulse_at[issue - 9] = full_scale();
+    end
+    impulse_at[issue + offset] = full_scale();
+    while (vif.core_cycle < issue - 2) axi_step();
+    axi_access(do_write, addr, data, 4'hF, !do_write, addr, bresp, rresp, rdata, bc, rc);
+    if (last_issue_edge != issue) fail($sformatf("stimulus: access issued at edge %0d, planned %0d", last_issue_edge, issue));
+    taken = do_write ? last_wr_edge : last_ar_edge;
+    if ((do_write ? bresp : rresp) !== OKAY)
+      fail($sformatf("%s 0x%03h answered %0b", do_write ? "write to" : "read of", addr, do_write ? bresp : rresp));
+    settle_impulses();
+    want = (fresh && !on_flag) ? 3 : 1;
+    if (sat_samples - sat_before != want || sat_model.last_leave() != issue + offset)
+      fail($sformatf("stimulus: %0d limited samples, the last at edge %0d, planned %0d ending at edge %0d",
+                     sat_samples - sat_before, sat_model.last_leave(), want, issue + offset));
+    if (do_write) reg_read(addr, value);
+    else value = rdata;
+  endtask
+
+  // at every offset either the read sees the sample or the register keeps it after the write, never
+  // both; the boundary is the first offset at which the write keeps it
+  task meet_sweep(bit on_flag, output int boundary);
+    string name = on_flag ? "IRQ_STATUS.OUT_SAT" : "OUT_SAT";
+    bit saw [MEET_SPAN];
+    bit held [MEET_SPAN];
+    longint issued [2][MEET_SPAN];
+    longint ended [2][MEET_SPAN];
+    longint lead [2][MEET_SPAN];
+    logic [31:0] v;
+    longint issue, taken;
+    bit same_lead = 1'b1;
+
+    if (on_flag) reg_write(A_IRQ_EN, IRQ_OUT_SAT);
+    boundary = -1;
+    for (int d = 0; d < MEET_SPAN; d++) begin
+      meet_trial(on_flag, 1'b0, d, 1'b1, v, issue, taken);
+      issued[0][d] = issue;
+      ended[0][d] = vif.core_cycle;
+      lead[0][d] = taken - issue;
+      if (on_flag ? (v & ~IRQ_OUT_SAT) !== 32'h0 : (v !== 32'd2 && v !== 32'd3))
+        fail($sformatf("%s read with a sample leaving %0d edges after the issue: 0x%08h", name, d, v));
+      saw[d] = on_flag ? (v[4] === 1'b1) : (v === 32'd3);
+
+      meet_trial(on_flag, 1'b1, d, 1'b1, v, issue, taken);
+      issued[1][d] = issue;
+      ended[1][d] = vif.core_cycle;
+      lead[1][d] = taken - issue;
+      if (on_flag ? (v & ~IRQ_OUT_SAT) !== 32'h0 : (v !== 32'd0 && v !== 32'd1))
+        fail($sformatf("%s 0x%08h after a write with a sample leaving %0d edges after the issue", name, v, d));
+      held[d] = on_flag ? (v[4] === 1'b1) : (v === 32'd1);
+
+      if (saw[d] == held[d])
+        fail($sformatf("%s: a sample leaving %0d edges after the issue is %s by the read and %s after the write",
+                       name, d, saw[d] ? "seen" : "not seen", held[d] ? "kept" : "lost"));
+      if (held[d] && boundary < 0) boundary = d;
+    end
+    if (boundary <= 0) begin
+      fail($sformatf("%s: the read and the write gave one outcome over offsets 0 to %0d", name, MEET_SPAN - 1));
+    end else begin
+      for (int d = 0; d < MEET_SPAN; d++)
+        if (held[d] != (d >= boundary))
+          fail($sformatf("%s: the write keeps the sample at offset %0d but not at %0d", name, boundary, d));
+    end
+    $display("out_sat: %s keeps a sample leaving %0d or more edges after the write is issued", name, boundary);
+
+    // the boundary places the write only if the slave takes every access at the same edge after its issue
+    foreach (lead[w, d]) if (lead[w][d] != lead[0][0]) same_lead = 1'b0;
+    if (!same_lead) fail("stimulus: the slave took the reads and writes of the sweep at different edges after the issue");
+
+    // the write is performed at edge issue + boundary + 1, and irq takes both changes of the bit at
+    // the first aclk edge after the one that makes it
+    if (on_flag && boundary > 0 && same_lead) begin
+      for (int w = 0; w < 2; w++)
+        for (int d = 0; d < MEET_SPAN; d++) begin
+          longint set_at = issued[w][d] + d + 1;
+          longint clear_at = issued[w][d] + boundary + 1;
+          longint up = aclk_edge_after(set_at);
+          longint down = aclk_edge_after(clear_at);
+          string access = "read";
+          string want = "low";
+          string got = irq_trace(issued[w][d], ended[w][d]);
+          if (w == 1) access = "write";
+          if (w == 0 || set_at >= clear_at) want = $sformatf("low, up at edge %0d", up);
+          else if (up < down) want = $sformatf("low, up at edge %0d, down at edge %0d", up, down);
+          if (got != want)
+            fail($sformatf("irq with a sample leaving %0d edges after the %s issued at edge %0d: %s, expected %s", d,
+                           access, issued[w][d], got, want));
+        end
+    end
+    clear_out_sat(32'h0);
+    clear_sat_flag();
+    if (on_flag) reg_write(A_IRQ_EN, 32'h0);
+  endtask
+
+  task sat_hold(int meet);
+    logic [31:0] v;
+    longint start, issue, taken;
+
+    clear_out_sat(32'h0000_5A5A);
+    wait_cycles(1);
+    src_fixed = full_scale();
+    src_kind = SRC_FIXED;
+    start = sat_samples;
+    wait_cycles(65500);
+    check_out_sat("just below the hold", 1'b0);
+    wait_cycles(300);
+    src_kind = SRC_IMPULSE;
+    wait_cycles(64);
+    check_out_sat("at the hold", 1'b1);
+    read_expect(A_OUT_SAT, 32'h0000_FFFF, "at the hold");
+    $display("out_sat: %0d limited samples since the clear", sat_samples - start);
+    if (sat_samples - start <= 65535) fail($sformatf("stimulus: only %0d limited samples", sat_samples - start));
+
+    // the flag is still set at the hold
+    clear_sat_flag();
+    check_sat_flag("cleared at the hold");
+    axi_step();
+    impulse_at[vif.core_cycle + 40] = full_scale();
+    settle_impulses();
+    check_sat_flag("limited sample at the hold");
+    read_expect(A_OUT_SAT, 32'h0000_FFFF, "one more at the hold");
+
+    // clear at the edge of an addition, from the hold
+    meet_trial(1'b0, 1'b1, meet, 1'b0, v, issue, taken);
+    if (v !== 32'h1) fail($sformatf("OUT_SAT 0x%08h after a clear from the hold at the edge of an addition, expected 1", v));
+    clear_out_sat(32'h0);
+    check_out_sat("cleared after the hold", 1'b1);
+    read_expect(A_OUT_SAT, 32'h0, "cleared after the hold");
+  endtask
+
+  task sat_reset();
+    longint ready_cycle;
+    clear_sat_flag();
+    wait_cycles(1);
+    src_fixed = full_scale();
+    src_kind = SRC_FIXED;
+    wait_cycles(200);
+    core_reset(12);
+    wait_ready(200, ready_cycle);
+    check_out_sat("after core reset", 1'b1);
+    read_expect(A_OUT_SAT, 32'h0, "after core reset");
+    read_expect(A_IRQ_STATUS, 32'h0, "after core reset");
+
+    // full-scale samples with the correction off are not limited
+    wait_cycles(300);
+    read_expect(A_OUT_SAT, 32'h0, "full scale without correction");
+    check_sat_flag("full scale without correction");
+  endtask
+
+  // from a core reset in mid-stream
+  task out_sat_checks();
+    logic [31:0] v;
+    longint ready_cycle;
+    int meet_count, meet_flag;
+
+    core_reset(12);
+    wait_ready(200, ready_cycle);
+    reg_read(A_PARAMS, v);
+    if (v[19:16] !== 4'd1) fail($sformatf("PARAMS 0x%08h, REVISION should be 1", v));
+    read_expect(A_OUT_SAT, 32'h0, "after core reset");
+    read_expect(A_IRQ_STATUS, 32'h0, "after core reset");
+
+    set_ctrl(1'b1);
+    wait_cycles(1);
+    src_kind = SRC_IMPULSE;
+    wait_cycles(100);
+    sat_mixed();
+
+    impulse_bank();
+    sat_irq();
+    meet_sweep(1'b0, meet_count);
+    meet_sweep(1'b1, meet_flag);
+    if (meet_count != meet_flag)
+      fail($sformatf("a write keeps the count from offset %0d and the flag from offset %0d", meet_count, meet_flag));
+    sat_hold(meet_count);
+    sat_reset();
+  endtask
+
+  // update issued at the same point of the solve_clk period as the last located capture, so that
+  // its capture starts k_issue edges after the command
+  task start_update_in_phase();
+    longint ref_issue = cap_issue_edge;
+    logic [31:0] v;
+    reg_read(A_RESULT, v);
+    upd_nseg_before = int'(v[12:8]);
+    reg_read(A_UPDATE_CYCLES, upd_cycles_before);
+    upd_shadow_before = cfg_shadow;
+    upd_active_before = cfg_active;
+    bank_begin();
+    axi_step();
+    for (int i = 0; i < 2 && ((vif.core_cycle + 2 - ref_issue) % 4 + 4) % 4 != 0; i++) axi_step();
+    reg_write(A_CMD, CMD_UPDATE);
+    upd_issue_edge = last_issue_edge;
+    cap_issue_edge = last_issue_edge;
+  endtask
+
+  // A large sample closes segment 0, which a clip leaves out, and a small one opens segment 1.
+  // L(1,0) and L(3,0) then come out near 85 and w' saturates in the first term of L(3,1), so the
+  // solver stops inside a term. The fit after it must not depend on where that was.
+  task factor_range();
+    cint_t y [2] = '{'{30000, 12000}, '{7000, 2500}};
+    longint start;
+    int code;
+    set_ctrl(1'b0);
+    set_path(1.0, 0.0, 0.0, 0.0, 0.0, 0.0);
+    impulse_at.delete();
+    path_table.delete();
+    clip_kind.delete();
+    wait_cycles(200);
+    start_update_in_phase();
+    start = upd_issue_edge + k_issue;
+    clip_kind[start + 100] = 0;
+    impulse_at[start + SEG_LEN - 1] = y[0];
+    impulse_at[start + SEG_LEN] = y[1];
+    finish_update(RESULT_RANGE, code);
+    if (out_edge[cap_m0] != start)
+      fail($sformatf("stimulus: capture from edge %0d, planned from edge %0d", out_edge[cap_m0], start));
+    if (upd_mask != 1) fail($sformatf("stimulus: clip mask %04h, planned 0001", upd_mask));
+    impulse_at.delete();
+    clip_kind.delete();
+
+    // correction stays off, as for the first fit of this path
+    set_path(1.0, 0.0, 0.0263, -0.0161, 0.0199, 0.0100);
+    impulse_update(0, RESULT_OK);
+  endtask
+
+  // the same fit with PIVOT_SHIFT 16, which the floor of a zero shift would stop
+  task pivot_shift_high();
+    cint_t coef [MAX_B];
+    int nseg;
+    reg_write(A_PIVOT, 32'd16);
+    impulse_update(0, RESULT_OK);
+    if (solve_gram(TAPS, upd_gram, upd_mask, cfg_min_seg, 0, coef, nseg) != RESULT_PIVOT)
+      fail("stimulus: the fit also passes with PIVOT_SHIFT 0");
+    reg_write(A_PIVOT, 32'd12);
+  endtask
+
+  function bit is_aclk_edge(longint at_edge);
+    return aclk_edge_after(at_edge - 1) == at_edge;
+  endfunction
+
+  // core edge at which the core side performs an access that the slave took at aclk edge 'taken'
+  function longint performed_edge(longint taken);
+    longint e = taken + 5;
+    while (((e - 1 - train_origin_edge) % 4 + 4) % 4 != 0) e++;
+    return e;
+  endfunction
+
+  // A capture issued at a fixed point of the solve_clk period, and a W1C of CAPTURE_DONE performed
+  // 'clear_after' edges after the command (none if negative). Gives the command's issue edge, the
+  // edge at which irq rose and the edge at which the write was performed.
+  task end_trial(longint clear_after, output longint issue, output longint rise, output longint performed);
+    logic [1:0] bresp, rresp;
+    logic [31:0] rdata;
+    int bc, rc;
+    longint clear_at, taken;
+    axi_step();
+    for (int i = 0; i < 2 && ((vif.core_cycle + 2 - train_origin_edge) % 4 + 4) % 4 != 3; i++) axi_step();
+    reg_write(A_CMD, CMD_CAPTURE);
+    issue = last_issue_edge;
+    performed = -1;
+    if (clear_after >= 0) begin
+      clear_at = issue + clear_after;
+      taken = clear_at - 5;
+      while (!is_aclk_edge(taken)) taken--;
+      while (vif.core_cycle < taken - 4) axi_step();
+      axi_access(1'b1, A_IRQ_STATUS, IRQ_CAPTURE_DONE, 4'hF, 1'b0, 12'h0, bresp, rresp, rdata, bc, rc);
+      if (bresp !== OKAY) fail($sformatf("W1C of IRQ_STATUS answered %0b", bresp));
+      performed = performed_edge(last_wr_edge);
+      if (performed != clear_at)
+        fail($sformatf("stimulus: W1C performed at edge %0d, planned %0d", performed, clear_at));
+    end
+    wait_idle(20000);
+    rise = -1;
+    foreach (irq_log[i]) if (rise < 0 && irq_log[i].at_edge > issue && irq_log[i].level) rise = irq_log[i].at_edge;
+  endtask
+
+  // W1C of IRQ_STATUS.CAPTURE_DONE placed against the end of a capture. The release puts solve_clk
+  // edges between aclk edges, so a write can be performed at the aclk edge at which irq rises.
+  task capture_end_clear();
+    int offsets [3] = '{-4, 0, 4};
+    longint ready_cycle, issue, rise, performed, lead;
+    logic [31:0] v;
+    int delay, used;
+    bit placed = 1'b0;
+    bit exact = 1'b0;
+
+    // release off the aclk phase
+    core_step();
+    vif.core_rst_n = 1'b0;
+    repeat (12) core_step();
+    if (is_aclk_edge(vif.core_cycle + 2)) core_step();
+    vif.core_rst_n = 1'b1;
+    note_release();
+    config_defaults();
+    fifo_run++;
+    wait_ready(200, ready_cycle);
+    reg_write(A_IRQ_EN, IRQ_CAPTURE_DONE);
+
+    // DELAY moves the end of the capture by a train_clk cycle a step
+    for (delay = 40; delay < 48 && !placed; delay += 2) begin
+      reg_write(A_ALIGN, delay);
+      reg_write(A_IRQ_STATUS, 32'h1F);
+      end_trial(-1, issue, rise, performed);
+      if (rise < 0) begin
+        fail($sformatf("irq did not rise at the end of a capture with CAPTURE_DONE enabled (DELAY %0d)", delay));
+        return;
+      end
+      lead = rise - issue;
+      used = delay;
+      placed = ((rise - 1 - train_origin_edge) % 4 == 0);
+    end
+    if (!placed) begin
+      fail("stimulus: no DELAY puts the end of a capture where a write can meet it");
+      return;
+    end
+    $display("capture end: irq up %0d edges after the command with DELAY %0d", lead, used);
+
+    foreach (offsets[i]) begin
+      string got, want;
+      reg_write(A_IRQ_STATUS, 32'h1F);
+      end_trial(lead + offsets[i], issue, rise, performed);
+      got = irq_trace(issue, vif.core_cycle);
+      reg_read(A_IRQ_STATUS, v);
+      if (rise != issue + lead)
+        fail($sformatf("stimulus: irq rose %0d edges after the capture command, %0d before", rise - issue, lead));
+
+      // irq up at or before the write: the bit was set at an earlier edge and the write clears it
+      want = $sformatf("low, up at edge %0d", rise);
+      if (rise >= 0 && rise <= performed) want = {want, $sformatf(", down at edge %0d", aclk_edge_after(performed))};
+      if (got != want)
+        fail($sformatf("irq with a W1C of CAPTURE_DONE at edge %0d and the capture command at edge %0d: %s, expected %s",
+                       performed, issue, got, want));
+      if (v !== ((rise >= 0 && rise <= performed) ? 32'h0 : IRQ_CAPTURE_DONE))
+        fail($sformatf("IRQ_STATUS 0x%0h after a W1C at edge %0d with irq up at edge %0d", v, performed, rise));
+      if (rise == performed) exact = 1'b1;
+    end
+    if (!exact) fail("stimulus: no W1C met the edge at which irq rose");
+    reg_write(A_IRQ_STATUS, 32'h1F);
+    reg_write(A_IRQ_EN, 32'h0);
+  endtask
+
   task run();
     int seed;
     real watchdog_us;
@@ -2536,6 +3223,11 @@ class pimd_bench;
     out_count = 0;
     pending_from = -1;
     chk_model = new(TAPS);
+    sat_model = new();
+    sat_samples = 0;
+    plain_samples = 0;
+    peak_pct = 0;
+    src_fixed = '{0, 0};
     chk_epoch = -1;
     chk_bank = 0;
     checked = 0;
@@ -2557,6 +3249,7 @@ class pimd_bench;
     rd_open = 1'b0;
     last_issue_edge = 0;
     last_ar_edge = 0;
+    last_wr_edge = 0;
     cap_issue_edge = 0;
     k_issue = -2000000;
     k_fifo = 0;
@@ -2614,6 +3307,7 @@ class pimd_bench;
       tx_engine();
       orx_engine();
       axi_monitor();
+      irq_monitor();
     join_none
 
     fork
diff --git a/tests/model/pimd_model_pkg.sv b/tests/model/pimd_model_pkg.sv
index 7fce973..2c77a2c 100644
--- a/tests/model/pimd_model_pkg.sv
+++ b/tests/model/pimd_model_pkg.sv
@@ -124,22 +124,96 @@ package pimd_model_pkg;
 
   // correction
 
-  function automatic cint_t apply_correction(input int taps, input cint_t x, input cint_t phi [MAX_B],
-                                             input cint_t coef [MAX_B], input bit enable);
+  function automatic bit limited16(longint v);
+    return (v > 32767) || (v < -32768);
+  endfunction
+
+  // corrected sample, and whether sat_16 limited its I or Q
+  function automatic void correct_sample(input int taps, input cint_t x, input cint_t phi [MAX_B],
+                                         input cint_t coef [MAX_B], input bit enable,
+                                         output cint_t u, output bit limited);
     longint s_re = 0;
     longint s_im = 0;
-    cint_t u;
+    longint v_re, v_im;
     if (enable) begin
       for (int k = 0; k < 2 * taps; k++) begin
         s_re += longint'(coef[k].re * phi[k].re - coef[k].im * phi[k].im);
         s_im += longint'(coef[k].re * phi[k].im + coef[k].im * phi[k].re);
       end
     end
-    u.re = sat16(longint'(x.re) + (s_re >>> 11));
-    u.im = sat16(longint'(x.im) + (s_im >>> 11));
+    v_re = longint'(x.re) + (s_re >>> 11);
+    v_im = longint'(x.im) + (s_im >>> 11);
+    u.re = sat16(v_re);
+    u.im = sat16(v_im);
+    limited = limited16(v_re) || limited16(v_im);
+  endfunction
+
+  function automatic cint_t apply_correction(input int taps, input cint_t x, input cint_t phi [MAX_B],
+                                             input cint_t coef [MAX_B], input bit enable);
+    cint_t u;
+    bit limited;
+    correct_sample(taps, x, phi, coef, enable, u, limited);
     return u;
   endfunction
 
+  // OUT_SAT.COUNT and IRQ_STATUS.OUT_SAT from the edges at which limited samples are added, where
+  // a clear performed at edge c keeps what is added at c
+  class out_sat_model;
+    localparam int COUNT_MAX = 65535;
+    longint added [$];
+    longint count_from;
+    longint flag_from;
+
+    function new();
+      restart(0);
+    endfunction
+
+    function void restart(longint at_edge);
+      added.delete();
+      count_from = at_edge;
+      flag_from = at_edge;
+    endfunction
+
+    // a limited sample that left at edge n, in order of leaving
+    function void leave(longint n);
+      added.push_back(n + 1);
+    endfunction
+
+    function void clear_count(longint at_edge);
+      count_from = at_edge;
+    endfunction
+
+    function void clear_flag(longint at_edge);
+      flag_from = at_edge;
+    endfunction
+
+    function int added_before(longint at_edge);
+      int lo = 0;
+      int hi = added.size();
+      while (lo < hi) begin
+        int mid = (lo + hi) / 2;
+        if (added[mid] < at_edge) lo = mid + 1;
+        else hi = mid;
+      end
+      return lo;
+    endfunction
+
+    // register values that a read performed at the given edge returns
+    function logic [31:0] count_reg(longint at_edge);
+      int n = added_before(at_edge) - added_before(count_from);
+      if (n < 0) n = 0;
+      return (n > COUNT_MAX) ? 32'(COUNT_MAX) : 32'(n);
+    endfunction
+
+    function bit flag(longint at_edge);
+      return added_before(at_edge) > added_before(flag_from);
+    endfunction
+
+    function longint last_leave();
+      return (added.size() > 0) ? added[added.size() - 1] - 1 : -1;
+    endfunction
+  endclass
+
   // basis history of the accepted samples since the last core reset
   class injector_model;
     int taps;
