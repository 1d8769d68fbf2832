diff -ruN a/tests/tb/pimd_tb.sv b/tests/tb/pimd_tb.sv
--- a/tests/tb/pimd_tb.sv	2026-12-21 14:26:27.370155439 +0000
+++ b/tests/tb/pimd_tb.sv	2026-12-21 14:26:27.378467105 +0000
@@ -130,9 +130,16 @@
   virtual pimd_tb_out_if dout;
   string test_name;
   int failures;
+  int fail_lines;
   real period_ns;
   real orx_ppm;
   longint unsigned rng_state;
+  int rng_seed;
+
+  // sequences that continue this run after its own checks
+  string follow_on [$];
+  bit continued;
+  int part_failures;
 
   function new(virtual pimd_tb_if vif, virtual pimd_tb_out_if dout);
     this.vif = vif;
@@ -141,10 +148,16 @@
 
   function void fail(string msg);
     failures++;
-    if (failures <= 40)
+    if (failures <= fail_lines)
       $display("BENCH FAIL [%0.3f ns, core edge %0d] %s", $realtime, vif.core_cycle, msg);
   endfunction
 
+  function void seed_rng(string name);
+    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(rng_seed) << 20) ^ longint'(name.len() * 7919);
+    foreach (name[i]) rng_state = rng_state * 31 + name[i];
+    if (rng_state == 0) rng_state = 1;
+  endfunction
+
   function int unsigned rnd32();
     rng_state ^= rng_state << 13;
     rng_state ^= rng_state >> 7;
@@ -800,6 +813,8 @@
   int cfg_align;
   cint_t cfg_shadow [MAX_B];
   cint_t cfg_active [MAX_B];
+  bit cfg_corr_en;
+  bit cfg_lock;
 
   task config_defaults();
     foreach (cfg_fd[j]) cfg_fd[j] = 0;
@@ -810,6 +825,8 @@
     cfg_align = 0;
     foreach (cfg_shadow[k]) cfg_shadow[k] = '{0, 0};
     foreach (cfg_active[k]) cfg_active[k] = '{0, 0};
+    cfg_corr_en = 1'b0;
+    cfg_lock = 1'b0;
   endtask
 
   task note_write(logic [11:0] addr, logic [31:0] data);
@@ -820,6 +837,11 @@
       A_MIN_SEG: cfg_min_seg = int'(data[4:0]);
       A_PIVOT: cfg_pivot = int'(data[4:0]);
       A_ALIGN: cfg_align = int'(data[9:0]);
+      // lock, set only
+      A_CTRL: begin
+        cfg_corr_en = data[0];
+        if (data[1]) cfg_lock = 1'b1;
+      end
       default: ;
     endcase
   endtask
@@ -1349,8 +1371,13 @@
         break;
       end
     if (out_q.size() > 0) fail($sformatf("%0d output samples without inputs", out_q.size()));
-    if (lat_figure >= 0) $display("FIGURE injector_latency_cycles %0d", lat_figure);
+    if (lat_figure >= 0 && follow_on.size() == 0) $display("FIGURE injector_latency_cycles %0d", lat_figure);
     $display("checked %0d samples, %0d with exact latency", checked, lat_clean);
+    if (continued) $display("part %s: %0d errors", test_name, failures - part_failures);
+    if (follow_on.size() > 0) begin
+      part_failures = failures;
+      return;
+    end
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", failures);
     $finish;
@@ -1480,7 +1507,7 @@
 
     // reset values
     read_expect(A_ID, 32'h50494D44, "reset value");
-    read_expect(A_PARAMS, 32'h00011042, "reset value");
+    read_expect(A_PARAMS, 32'h00021042, "reset value");
     read_expect(A_CTRL, 32'h0, "reset value");
     read_expect(A_CMD, 32'h0, "reset value");
     read_expect(A_STATUS, 32'h1, "reset value");
@@ -1501,8 +1528,8 @@
     end
     if (dout.irq !== 1'b0) fail("irq high after reset");
 
-    // field widths and sign extension
-    reg_write(A_CTRL, 32'hFFFF_FFFF);
+    // field widths and sign extension, lock bit clear
+    reg_write(A_CTRL, 32'hFFFF_FFFD);
     read_expect(A_CTRL, 32'h1, "CTRL field");
     reg_write(A_CTRL, 32'h0);
     reg_write(A_ALIGN, 32'hFFFF_FFFF);
@@ -2983,7 +3010,7 @@
     core_reset(12);
     wait_ready(200, ready_cycle);
     reg_read(A_PARAMS, v);
-    if (v[19:16] !== 4'd1) fail($sformatf("PARAMS 0x%08h, REVISION should be 1", v));
+    if (v[19:16] !== 4'd2) fail($sformatf("PARAMS 0x%08h, REVISION should be 2", v));
     read_expect(A_OUT_SAT, 32'h0, "after core reset");
     read_expect(A_IRQ_STATUS, 32'h0, "after core reset");
 
@@ -3167,20 +3194,437 @@
     reg_write(A_IRQ_EN, 32'h0);
   endtask
 
+  // lock of the settings
+
+  task check_ctrl(string what);
+    read_expect(A_CTRL, {30'h0, cfg_lock, cfg_corr_en}, what);
+  endtask
+
+  task ctrl_write(logic [31:0] data, string what);
+    bank_begin();
+    write_expect(A_CTRL, data, 4'hF, OKAY);
+    bank_settle();
+    check_ctrl(what);
+  endtask
+
+  task held_readback(string what);
+    read_expect(A_GAIN, coef_readback(cfg_gain), what);
+    read_expect(A_MIN_SEG, cfg_min_seg, what);
+    read_expect(A_PIVOT, cfg_pivot, what);
+    for (int j = 0; j < FD_TAPS; j++) read_expect(A_FD_TAP + 4 * j, {16'h0, 16'(cfg_fd[j])}, what);
+    for (int k = 0; k < B; k++) read_expect(A_SHADOW + 4 * k, coef_readback(cfg_shadow[k]), what);
+  endtask
+
+  // held registers, each written with a new value
+  task held_writes(logic [1:0] want, string what);
+    logic [11:0] re, im;
+    re = 12'(cfg_gain.re) + 12'h0A5;
+    im = 12'(cfg_gain.im) - 12'h05A;
+    write_expect(A_GAIN, {4'h0, im, 4'h0, re}, 4'hF, want);
+    write_expect(A_MIN_SEG, 32'((cfg_min_seg + 9) % 32), 4'hF, want);
+    write_expect(A_PIVOT, 32'((cfg_pivot + 20) % 32), 4'hF, want);
+    for (int j = 0; j < FD_TAPS; j++)
+      write_expect(A_FD_TAP + 4 * j, {20'h0, 12'(cfg_fd[j]) + 12'h155 + 12'(j)}, 4'hF, want);
+    for (int k = 0; k < B; k++) begin
+      re = 12'(cfg_shadow[k].re) + 12'h3C1 + 12'(k);
+      im = 12'(cfg_shadow[k].im) ^ 12'h2D2;
+      write_expect(A_SHADOW + 4 * k, {4'h0, im, 4'h0, re}, 4'hF, want);
+    end
+    held_readback(what);
+  endtask
+
+  // registers left writable, correction off
+  task free_writes(string what);
+    write_expect(A_IRQ_EN, 32'h1B, 4'hF, OKAY);
+    read_expect(A_IRQ_EN, 32'h1B, what);
+    write_expect(A_IRQ_EN, 32'h0, 4'hF, OKAY);
+    read_expect(A_IRQ_EN, 32'h0, what);
+    write_expect(A_CAP_ADDR, 32'h1234, 4'hF, OKAY);
+    read_expect(A_CAP_ADDR, 32'h1234, what);
+    write_expect(A_IRQ_STATUS, 32'h1F, 4'hF, OKAY);
+    read_expect(A_IRQ_STATUS, 32'h0, what);
+    clear_out_sat(32'h0);
+    read_expect(A_OUT_SAT, 32'h0, what);
+    write_expect(A_ALIGN, cfg_align, 4'hF, OKAY);
+    read_expect(A_ALIGN, cfg_align, what);
+  endtask
+
+  // narrow and unaligned lock writes, lock clear
+  task lock_refusals(string what);
+    logic [3:0] strb [5] = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0};
+    logic [11:0] near [3] = '{A_CTRL + 1, A_CTRL + 2, A_CTRL + 3};
+    foreach (strb[s]) write_expect(A_CTRL, {31'h1, !cfg_corr_en}, strb[s], SLVERR);
+    foreach (near[i]) write_expect(near[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
+    check_ctrl(what);
+    write_expect(A_MIN_SEG, cfg_min_seg, 4'hF, OKAY);
+    write_expect(A_SHADOW + 4 * (B - 1), pack_coef(cfg_shadow[B - 1]), 4'hF, OKAY);
+  endtask
+
+  task test_lock();
+    cint_t coef [MAX_B];
+    logic [31:0] v;
+    longint ready_cycle, checked_at_lock;
+
+    start_up();
+    read_expect(A_PARAMS, 32'h0002_1042, "LOCK: PARAMS with REVISION 2");
+    check_ctrl("LOCK: CTRL after the first core reset");
+
+    // settings, a bank in use and another in the shadow bank
+    set_tones(6, 0.9, 0.2);
+    default_path();
+    reg_write(A_GAIN, pack_coef(inverse_gain()));
+    reg_write(A_MIN_SEG, 32'd7);
+    reg_write(A_PIVOT, 32'd13);
+    random_bank(600, coef);
+    write_bank(coef);
+    swap_bank();
+    random_bank(600, coef);
+    write_bank(coef);
+    stream_on();
+    link_on = 1'b1;
+    wait_cycles(600);
+    lock_refusals("LOCK: CTRL after refused LOCK writes");
+
+    // lock set, correction switched both ways
+    ctrl_write(32'h3, "LOCK: set together with CORR_EN");
+    checked_at_lock = checked;
+    ctrl_write(32'h0, "LOCK: CORR_EN cleared under LOCK");
+    free_writes("LOCK: register left writable under LOCK");
+    ctrl_write(32'h1, "LOCK: CORR_EN set under LOCK");
+
+    // held registers under lock, correction on
+    held_writes(SLVERR, "LOCK: held register after a refused write");
+    wait_cycles(300);
+
+    // capture, align, swap and update under lock
+    align_link(PATH_DELAY);
+    swap_bank();
+    run_update(RESULT_OK);
+    check_ctrl("LOCK: CTRL after SWAP and UPDATE under LOCK");
+    check_stream();
+    if (checked - checked_at_lock < 20000)
+      fail($sformatf("stimulus: %0d transmit samples checked under LOCK", checked - checked_at_lock));
+
+    // s_axi_aresetn
+    axi_reset(6);
+    check_ctrl("LOCK: CTRL after s_axi_aresetn");
+    held_writes(SLVERR, "LOCK: held register after s_axi_aresetn");
+
+    // orx_rst_n, stale alignment, new path
+    reg_write(A_IRQ_STATUS, 32'h1F);
+    orx_reset(4);
+    wait_cycles(100);
+    reg_read(A_STATUS, v);
+    if (v[ST_ALIGN_STALE] !== 1'b1 || v[ST_FIFO_RUN] !== 1'b1)
+      fail($sformatf("LOCK: STATUS 0x%02h after orx_rst_n", v[7:0]));
+    check_ctrl("LOCK: CTRL after orx_rst_n");
+    write_expect(A_CMD, CMD_UPDATE, 4'hF, OKAY);
+    reg_read(A_RESULT, v);
+    if (v[3:0] !== RESULT_STALE)
+      fail($sformatf("LOCK: UPDATE after orx_rst_n, ahead of ALIGN: RESULT 0x%08h, expected STALE", v));
+    reg_write(A_IRQ_STATUS, 32'h1F);
+    set_path(0.95, 0.1, 0.014, -0.003, 0.005, 0.002);
+    wait_cycles(200);
+    align_link(PATH_DELAY);
+    run_update(RESULT_OK);
+    begin
+      bit same = 1'b1;
+      for (int k = 0; k < B; k++) if (cfg_active[k] != upd_active_before[k]) same = 1'b0;
+      if (same) fail("stimulus: the update after orx_rst_n gave the coefficients already active");
+    end
+    held_readback("LOCK: held register after the update after orx_rst_n");
+    check_ctrl("LOCK: CTRL after the update after orx_rst_n");
+
+    // core_rst_n
+    core_reset(12);
+    wait_ready(200, ready_cycle);
+    pending_from = -1;
+    check_ctrl("LOCK: CTRL after core_rst_n");
+    held_writes(OKAY, "LOCK: held register written after core_rst_n");
+
+    // lock writes in a core reset and before ready
+    core_step();
+    vif.core_rst_n = 1'b0;
+    wait_cycles(4);
+    write_expect(A_CTRL, 32'h3, 4'hF, SLVERR);
+    wait_cycles(4);
+    core_step();
+    vif.core_rst_n = 1'b1;
+    note_release();
+    config_defaults();
+    fifo_run++;
+    write_expect(A_CTRL, 32'h3, 4'hF, SLVERR);
+    wait_ready(200, ready_cycle);
+    pending_from = -1;
+    check_ctrl("LOCK: CTRL after LOCK writes before READY");
+    lock_refusals("LOCK: CTRL after refused LOCK writes, after the resets");
+
+    // lock set while busy
+    ctrl_write(32'h1, "LOCK: CORR_EN set with LOCK clear");
+    reg_write(A_CMD, CMD_CAPTURE);
+    expect_status(ST_BUSY, 1'b1, "LOCK: capture started");
+    ctrl_write(32'h2, "LOCK: set while BUSY, CORR_EN cleared");
+    expect_status(ST_BUSY, 1'b1, "LOCK: still BUSY after the LOCK write");
+    wait_idle(20000);
+    held_writes(SLVERR, "LOCK: held register after LOCK set while BUSY");
+    check_ctrl("LOCK: CTRL at the end");
+    read_expect(A_PARAMS, 32'h0002_1042, "LOCK: PARAMS with REVISION 2 at the end");
+    wait_cycles(200);
+    finish_test();
+  endtask
+
+  // ctrl aliases
+  task ctrl_aliases(string what);
+    logic [11:0] refused [$] = '{A_CTRL + 1, A_CTRL + 2, A_CTRL + 3, A_ID, A_STATUS, 12'h090, 12'h210, 12'h410,
+                                 12'h810};
+    logic [31:0] v, irq_en;
+    logic [1:0] resp;
+    if (B <= 4) refused.push_back(12'h110);
+    foreach (refused[i]) begin
+      write_expect(refused[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
+      if (refused[i] != A_ID && refused[i] != A_STATUS) begin
+        axi_read(refused[i], v, resp);
+        if (resp !== SLVERR || v !== 32'h0)
+          fail($sformatf("%s: read of 0x%03h answered %0b with 0x%08h", what, refused[i], resp, v));
+      end
+    end
+    check_ctrl(what);
+    reg_read(A_IRQ_EN, irq_en);
+    reg_write(A_IRQ_EN, 32'h2);
+    check_ctrl(what);
+    reg_write(A_IRQ_EN, irq_en);
+    write_expect(A_FD_TAP + 16, 32'h2, 4'hF, cfg_lock ? SLVERR : OKAY);
+    check_ctrl(what);
+    if (!cfg_lock) reg_write(A_FD_TAP + 16, 32'h0);
+  endtask
+
+  task test_lock_rules();
+    cint_t coef [MAX_B];
+    logic [31:0] v;
+    logic [1:0] bresp, rresp;
+    logic [3:0] strb [5] = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0};
+    longint ready_cycle;
+    int bc, rc;
+
+    start_up();
+    default_path();
+    wait_cycles(1);
+    src_kind = SRC_IMPULSE;
+    stream_on();
+    link_on = 1'b1;
+    wait_cycles(400);
+
+    // refusals with lock clear
+    ctrl_aliases("lock_rules: CTRL after writes to its aliases");
+    foreach (strb[s]) write_expect(A_CTRL, 32'h3, strb[s], SLVERR);
+    check_ctrl("lock_rules: CTRL after narrow writes");
+
+    // settings and banks
+    reg_write(A_GAIN, pack_coef(cval(-700, 350)));
+    reg_write(A_MIN_SEG, 32'd5);
+    reg_write(A_PIVOT, 32'd17);
+    for (int j = 0; j < FD_TAPS; j++) reg_write(A_FD_TAP + 4 * j, 32'(12'(-100 * j + 37)));
+    impulse_bank();
+    random_bank(900, coef);
+    write_bank(coef);
+
+    // lock with a read in the same cycle, held write right after
+    bank_begin();
+    axi_access(1'b1, A_CTRL, 32'h3, 4'hF, 1'b1, A_CTRL, bresp, rresp, v, bc, rc);
+    if (bresp !== OKAY) fail($sformatf("lock_rules: CTRL write 0x3 answered %0b", bresp));
+    else note_write(A_CTRL, 32'h3);
+    if (rresp !== OKAY || v !== 32'h3)
+      fail($sformatf("lock_rules: CTRL read with the write reads 0x%08h (%0b)", v, rresp));
+    write_expect(A_MIN_SEG, 32'd9, 4'hF, SLVERR);
+    bank_settle();
+    check_ctrl("lock_rules: CTRL after LOCK");
+    held_readback("lock_rules: held register after the write behind LOCK");
+
+    // out_sat and its flag cleared under lock
+    write_expect(A_IRQ_STATUS, 32'h1F, 4'hF, OKAY);
+    wait_cycles(1);
+    src_fixed = full_scale();
+    src_kind = SRC_FIXED;
+    wait_cycles(300);
+    src_kind = SRC_IMPULSE;
+    wait_cycles(64);
+    check_out_sat("lock_rules: count under LOCK", 1'b1);
+    reg_read(A_OUT_SAT, v);
+    if (v < 32'd100) fail($sformatf("stimulus: OUT_SAT 0x%08h ahead of the clear under LOCK", v));
+    check_sat_flag("lock_rules: flag under LOCK");
+    clear_out_sat(32'h0000_FFFF);
+    check_out_sat("lock_rules: cleared under LOCK", 1'b1);
+    read_expect(A_OUT_SAT, 32'h0, "lock_rules: OUT_SAT cleared under LOCK");
+    clear_sat_flag();
+    check_sat_flag("lock_rules: flag cleared under LOCK");
+
+    // registers left writable
+    ctrl_write(32'h0, "lock_rules: CORR_EN cleared under LOCK");
+    ctrl_write(32'hFFFF_FFFD, "lock_rules: CORR_EN set under LOCK");
+    ctrl_write(32'hFFFF_FFFC, "lock_rules: CORR_EN cleared under LOCK");
+    ctrl_write(32'h3, "lock_rules: CTRL 0x3 under LOCK");
+    write_expect(A_IRQ_EN, 32'h15, 4'hF, OKAY);
+    read_expect(A_IRQ_EN, 32'h15, "lock_rules: IRQ_EN under LOCK");
+    write_expect(A_IRQ_EN, 32'h0, 4'hF, OKAY);
+    write_expect(A_CAP_ADDR, 32'h1ABC, 4'hF, OKAY);
+    read_expect(A_CAP_ADDR, 32'h1ABC, "lock_rules: CAP_ADDR under LOCK");
+    write_expect(A_CAP_ADDR, 32'h0, 4'hF, OKAY);
+    write_expect(A_ALIGN, 32'h2A5, 4'hF, OKAY);
+    read_expect(A_ALIGN, 32'h2A5, "lock_rules: ALIGN under LOCK");
+    expect_status(ST_ALIGN_STALE, 1'b1, "stimulus: ahead of the capture under LOCK");
+    swap_bank();
+
+    // busy and lock
+    reg_write(A_CMD, CMD_CAPTURE);
+    expect_status(ST_BUSY, 1'b1, "lock_rules: capture under LOCK");
+    ctrl_write(32'h0, "lock_rules: CORR_EN cleared while BUSY under LOCK");
+    ctrl_write(32'h1, "lock_rules: CORR_EN set while BUSY under LOCK");
+    held_writes(SLVERR, "lock_rules: held register written while BUSY under LOCK");
+    write_expect(A_ALIGN, 32'h1, 4'hF, SLVERR);
+    write_expect(A_IRQ_EN, 32'h4, 4'hF, OKAY);
+    clear_out_sat(32'h0);
+    ctrl_write(32'h0, "lock_rules: CORR_EN cleared while BUSY under LOCK");
+    expect_status(ST_BUSY, 1'b1, "stimulus: still BUSY after the writes");
+    wait_idle(20000);
+    read_expect(A_ALIGN, 32'h2A5, "lock_rules: ALIGN after a write while BUSY");
+    read_expect(A_IRQ_STATUS, IRQ_CAPTURE_DONE, "lock_rules: capture done under LOCK");
+    write_expect(A_IRQ_STATUS, IRQ_CAPTURE_DONE, 4'hF, OKAY);
+    read_expect(A_IRQ_STATUS, 32'h0, "lock_rules: IRQ_STATUS cleared under LOCK");
+    write_expect(A_IRQ_EN, 32'h0, 4'hF, OKAY);
+    write_expect(A_ALIGN, 32'h15, 4'hF, OKAY);
+    expect_status(ST_ALIGN_STALE, 1'b0, "lock_rules: ALIGN accepted under LOCK");
+    read_expect(A_ALIGN, 32'h15, "lock_rules: ALIGN under LOCK");
+
+    // narrow and unaligned under lock
+    foreach (strb[s]) write_expect(A_CTRL, 32'h0, strb[s], SLVERR);
+    check_ctrl("lock_rules: CTRL after narrow writes under LOCK");
+    ctrl_aliases("lock_rules: CTRL after writes to its aliases under LOCK");
+    held_readback("lock_rules: held register under LOCK");
+
+    // register-bus reset
+    axi_reset(6);
+    check_ctrl("lock_rules: CTRL after s_axi_aresetn");
+    bank_begin();
+    cut_write(A_CTRL, 32'h1, 1'b0);
+    reg_read(A_CTRL, v);
+    if (v[31:1] !== 31'h1) fail($sformatf("lock_rules: CTRL 0x%08h after a cut write of 0x1 under LOCK", v));
+    cfg_corr_en = v[0];
+    bank_settle();
+    bank_begin();
+    cut_write(A_CTRL, 32'h0, 1'b1);
+    note_write(A_CTRL, 32'h0);
+    bank_settle();
+    check_ctrl("lock_rules: CTRL after a cut write of 0x0 under LOCK");
+    held_writes(SLVERR, "lock_rules: held register after s_axi_aresetn");
+
+    // core reset
+    core_reset(12);
+    wait_ready(200, ready_cycle);
+    pending_from = -1;
+    check_ctrl("lock_rules: CTRL after core_rst_n");
+    read_expect(A_PARAMS, 32'h0002_1042, "lock_rules: PARAMS after core_rst_n");
+    held_readback("lock_rules: held register after core_rst_n");
+    held_writes(OKAY, "lock_rules: held register written after core_rst_n");
+
+    // cut lock write, both bits or neither
+    bank_begin();
+    cut_write(A_CTRL, 32'h3, 1'b0);
+    reg_read(A_CTRL, v);
+    if (v !== 32'h0 && v !== 32'h3) fail($sformatf("lock_rules: CTRL 0x%08h after a cut write of 0x3", v));
+    $display("lock write cut right after its handshake: CTRL 0x%0h", v);
+    cfg_corr_en = v[0];
+    cfg_lock = v[1];
+    bank_settle();
+    if (!cfg_lock) begin
+      bank_begin();
+      cut_write(A_CTRL, 32'h3, 1'b1);
+      note_write(A_CTRL, 32'h3);
+      bank_settle();
+      check_ctrl("lock_rules: CTRL after an answered cut write of 0x3");
+    end
+    held_writes(SLVERR, "lock_rules: held register after a cut lock write");
+    wait_cycles(200);
+    finish_test();
+  endtask
+
+  // sequence continuing a run
+  task continue_with(string name);
+    $display("test %s continues with %s", test_name, name);
+    test_name = name;
+    seed_rng(name);
+    // Skip the draw that a run of its own spends on the orx phase, so the sequence gets the same values
+    // as when it runs alone. Its start_up asserts every reset.
+    void'(rnd32());
+
+    // stimulus as at the start of a run
+    src_kind = SRC_TONES;
+    src_tones = 1;
+    src_amp = 0.0;
+    src_index = 0;
+    src_enable = 1'b0;
+    impulse_at.delete();
+    src_fixed = '{0, 0};
+    peak_pct = 0;
+    gap_pct = 0;
+    stall_pct = 0;
+    force_gap = 1'b0;
+    force_stall = 1'b0;
+    ready_after_valid = 1'b0;
+    pending_from = -1;
+
+    // path, link and capture offsets
+    path_half = 1'b0;
+    set_path(1.0, 0.0, 0.0, 0.0, 0.0, 0.0);
+    clip_kind.delete();
+    path_table.delete();
+    link_on = 1'b0;
+    orx_gap = 0;
+    set_orx_ppm(0.0);
+    vif.orx_stretch_ns = 0.0;
+    k_issue = -2000000;
+    k_fifo = 0;
+    k_fifo_run = -1;
+
+    config_defaults();
+    core_step();
+  endtask
+
+  task run_test(string name);
+    case (name)
+      "workload":   test_workload();
+      "stalls":     test_stalls();
+      "axi":        test_axi();
+      "reset_core": test_reset_core();
+      "reset_axi":  test_reset_axi();
+      "reset_orx":  test_reset_orx();
+      "fifo":       test_fifo();
+      "clip":       test_clip();
+      "solver":     test_solver();
+      "coupler":    test_coupler();
+      "corners":    test_corners();
+      "capture":    test_capture();
+      "lock":       test_lock();
+      "lock_rules": test_lock_rules();
+      default: begin
+        fail($sformatf("unknown test %s", name));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    endcase
+  endtask
+
   task run();
-    int seed;
     real watchdog_us;
 
     failures = 0;
+    if (!$value$plusargs("fail_lines=%d", fail_lines)) fail_lines = 40;
     vif.config_done = 1'b0;
     vif.core_cycle = 0;
     period_ns = 0.8138;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(test_name.len() * 7919);
-    foreach (test_name[i]) rng_state = rng_state * 31 + test_name[i];
-    if (rng_state == 0) rng_state = 1;
+    if (!$value$plusargs("seed=%d", rng_seed)) rng_seed = 1;
+    seed_rng(test_name);
 
     set_orx_ppm(0.0);
     vif.orx_phase_ns = (0.15 + 0.7 * rnd_real()) * vif.orx_period_ns;
@@ -3319,25 +3763,21 @@
       end
     join_none
 
+    // The lock sequences continue two of the twelve runs, because the bench may not have more runs.
+    follow_on.delete();
     case (test_name)
-      "workload":   test_workload();
-      "stalls":     test_stalls();
-      "axi":        test_axi();
-      "reset_core": test_reset_core();
-      "reset_axi":  test_reset_axi();
-      "reset_orx":  test_reset_orx();
-      "fifo":       test_fifo();
-      "clip":       test_clip();
-      "solver":     test_solver();
-      "coupler":    test_coupler();
-      "corners":    test_corners();
-      "capture":    test_capture();
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-        $display("BENCH FAIL");
-        $finish;
-      end
+      "axi":       follow_on.push_back("lock");
+      "reset_axi": follow_on.push_back("lock_rules");
+      default: ;
     endcase
+    continued = (follow_on.size() > 0);
+    part_failures = 0;
+
+    run_test(test_name);
+    while (follow_on.size() > 0) begin
+      continue_with(follow_on.pop_front());
+      run_test(test_name);
+    end
   endtask
 endclass
 
