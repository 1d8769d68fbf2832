`timescale 1ns/1fs

`ifndef PIMD_TAPS
`define PIMD_TAPS 2
`endif

import pimd_model_pkg::*;

`define CHECK(condition) check(condition, `__LINE__, 1'b0)
`define CHECK_MONITOR(condition) check(condition, `__LINE__, 1'b1)

interface pimd_gate_if;
  logic        core_clk = 1'b0;
  logic        aclk = 1'b0;
  logic        orx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        orx_rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic [15:0] tx_in_i = 16'h0;
  logic [15:0] tx_in_q = 16'h0;
  logic        tx_out_ready = 1'b0;
  logic        orx_valid = 1'b0;
  logic [63:0] orx_data = 64'h0;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'h0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  real period_ns = 0.6782;
  real orx_phase_ns = 0.5;
  longint core_cycle = 0;
  bit clocks_on = 1'b0;
endinterface

// Design outputs sit in an interface of their own, because the simulator does not settle a path from
// an input to an output of the design when both are in one virtual interface.
interface pimd_gate_out_if;
  logic        tx_in_ready;
  logic        tx_out_valid;
  logic [15:0] tx_out_i;
  logic [15:0] tx_out_q;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [15:0] scan_out;
endinterface

class pimd_gate_bank;
  cint_t coef [MAX_B];
  bit enable;
endclass

class pimd_gate_bench;
  localparam int TAPS = `PIMD_TAPS;
  localparam int B = basis_count(TAPS);
  localparam int SEG_COUNT = segment_count(TAPS);
  localparam int MIN_SEG_RESET = SEG_COUNT / 2;

  // injector latency at TAPS 3 is still open between 12 and 13
  localparam int LATENCY_T3 = 12;
  localparam int LATENCY = (TAPS == 3) ? LATENCY_T3 : 12;
  localparam int CLEAN_SPAN = LATENCY + 4;
  localparam int PATH_DELAY = 48;
  localparam int REC_SIZE = 1 << 19;
  localparam int IDLE_CYCLES = 6000;
  localparam int SEARCH_SPAN = 16;
  localparam real PI = 3.14159265358979;

  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_CTRL          = 12'h010;
  localparam logic [11:0] A_CMD           = 12'h014;
  localparam logic [11:0] A_STATUS        = 12'h018;
  localparam logic [11:0] A_RESULT        = 12'h01C;
  localparam logic [11:0] A_ALIGN         = 12'h020;
  localparam logic [11:0] A_GAIN          = 12'h024;
  localparam logic [11:0] A_MIN_SEG       = 12'h028;
  localparam logic [11:0] A_PIVOT         = 12'h02C;
  localparam logic [11:0] A_IRQ_EN        = 12'h030;
  localparam logic [11:0] A_IRQ_STATUS    = 12'h034;
  localparam logic [11:0] A_UPDATE_CYCLES = 12'h038;
  localparam logic [11:0] A_CLIP_MASK     = 12'h03C;
  localparam logic [11:0] A_FD_TAP        = 12'h040;
  localparam logic [11:0] A_CAP_ADDR      = 12'h060;
  localparam logic [11:0] A_CAP_DATA      = 12'h064;
  localparam logic [11:0] A_SHADOW        = 12'h100;
  localparam logic [11:0] A_ACTIVE        = 12'h180;

  localparam int ST_READY = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_CAPTURED = 2;
  localparam int ST_CAPTURE_VALID = 3;
  localparam int ST_ALIGN_STALE = 4;
  localparam int ST_FIFO_RUN = 5;
  localparam int ST_EVENT = 6;

  localparam logic [31:0] IRQ_UPDATE_DONE = 32'h1;
  localparam logic [31:0] IRQ_UPDATE_FAIL = 32'h2;
  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_UPDATE = 32'h2;
  localparam logic [31:0] CMD_SWAP = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;

  virtual pimd_gate_if vif;
  virtual pimd_gate_out_if dout;
  real period_ns = 0.6782;

  function new(virtual pimd_gate_if vif, virtual pimd_gate_out_if dout);
    this.vif = vif;
    this.dout = dout;
  endfunction

  // verdict

  string test_name;
  int failures = 0;
  longint unsigned rng_state;

  function void fail(string msg);
    failures++;
    if (failures <= 40) $display("BENCH FAIL [core edge %0d] %s", vif.core_cycle, msg);
  endfunction

  // Every comparison that can fail a run is counted, with the line it is made at. The monitors of the
  // stream and the ports check in every cycle, so their share is given apart.
  longint checks = 0;
  longint monitor_checks = 0;
  bit check_lines [int];

  function bit check(logic condition, int line, bit monitor);
    checks++;
    if (monitor) monitor_checks++;
    check_lines[line] = 1'b1;
    return condition === 1'b1;
  endfunction

  function int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function real rnd_real();
    return real'(rnd32()) / 4294967296.0;
  endfunction

  function int rnd_range(int low, int high);
    return low + int'(rnd32() % (high - low + 1));
  endfunction

  function int round_int(real v);
    return int'($rtoi((v >= 0.0) ? v + 0.5 : v - 0.5));
  endfunction

  function int round_sat16(real v);
    int r = round_int(v);
    if (r > 32767) return 32767;
    if (r < -32768) return -32768;
    return r;
  endfunction

  function string cstr(cint_t c);
    return $sformatf("(%0d,%0d)", c.re, c.im);
  endfunction

  function bit same_bank(cint_t a [MAX_B], cint_t b [MAX_B]);
    for (int k = 0; k < B; k++) if (a[k] != b[k]) return 1'b0;
    return 1'b1;
  endfunction

  function string bank_str(cint_t coef [MAX_B]);
    string s = "";
    for (int k = 0; k < B; k++) s = {s, (k > 0) ? " " : "", cstr(coef[k])};
    return s;
  endfunction

  function cint_t unpack_sample(logic [31:0] word);
    cint_t s;
    s.re = sext16(int'(word[31:16]));
    s.im = sext16(int'(word[15:0]));
    return s;
  endfunction

  function logic [31:0] pack_sample(cint_t s);
    return {s.re[15:0], s.im[15:0]};
  endfunction

  function logic [31:0] pack_pair(cint_t c);
    return {4'h0, c.im[11:0], 4'h0, c.re[11:0]};
  endfunction

  function logic [31:0] pair_readback(cint_t c);
    return {c.im[15:0], c.re[15:0]};
  endfunction

  function cint_t pair_from_reg(logic [31:0] v);
    cint_t c;
    c.re = sext12(int'(v[11:0]));
    c.im = sext12(int'(v[27:16]));
    return c;
  endfunction

  task core_step();
    @(posedge vif.core_clk);
    #(period_ns * 0.75);
  endtask

  task wait_cycles(int n);
    repeat (n) @(posedge vif.core_clk);
  endtask

  // transmit source: a sum of tones

  bit src_on = 1'b0;
  bit stall_on = 1'b0;
  int src_tones = 1;
  real src_amp = 0.0;
  real tone_freq [8];
  real tone_phase [8];
  longint src_index = 0;

  task set_tones(int count, real peak, real band);
    src_tones = count;
    src_amp = peak * 32767.0 / count;
    for (int k = 0; k < count; k++) begin
      tone_freq[k] = (2.0 * rnd_real() - 1.0) * band;
      tone_phase[k] = 2.0 * PI * rnd_real();
    end
  endtask

  function cint_t next_source();
    cint_t s;
    real re = 0.0;
    real im = 0.0;
    for (int k = 0; k < src_tones; k++) begin
      real ph = 2.0 * PI * tone_freq[k] * real'(src_index) + tone_phase[k];
      re += $cos(ph);
      im += $sin(ph);
    end
    src_index++;
    s.re = round_sat16(re * src_amp);
    s.im = round_sat16(im * src_amp);
    return s;
  endfunction

  // transmit records and the injector check

  typedef struct {
    longint at_edge;
    cint_t x;
  } in_rec_t;

  typedef struct {
    longint at_edge;
    cint_t u;
    longint notready;
  } out_rec_t;

  bit live = 1'b0;
  bit in_moved = 1'b1;
  longint last_notready = -1000;
  longint out_count = 0;
  bit [31:0] air_rec [REC_SIZE];
  bit [31:0] out_u [REC_SIZE];
  longint out_edge [REC_SIZE];
  bit [31:0] y_rec [REC_SIZE];

  in_rec_t in_q [$];
  out_rec_t out_q [$];
  pimd_gate_bank banks [$];
  int chk_bank = 0;
  longint pending_from = -1;
  injector_model chk_model;
  longint checked = 0;

  function void add_bank(cint_t coef [MAX_B], bit enable);
    pimd_gate_bank b = new();
    b.coef = coef;
    b.enable = enable;
    banks.push_back(b);
  endfunction

  // A bank change shows between two samples, at an edge the bench does not know in advance, so
  // samples that leave after a change was started wait until the new bank has been read back.
  function void check_stream();
    while (in_q.size() > 0 && out_q.size() > 0) begin
      in_rec_t inr;
      out_rec_t outr;
      cint_t want;
      cint_t phi [MAX_B];
      bit limited, found;
      int lat;

      if (pending_from >= 0 && out_q[0].at_edge >= pending_from) break;
      inr = in_q.pop_front();
      outr = out_q.pop_front();
      chk_model.push(inr.x, phi);
      correct_sample(TAPS, inr.x, phi, banks[chk_bank].coef, banks[chk_bank].enable, want, limited);
      if (`CHECK_MONITOR(want != outr.u)) begin
        found = 1'b0;
        for (int j = chk_bank + 1; j < banks.size() && !found; j++) begin
          cint_t alt;
          correct_sample(TAPS, inr.x, phi, banks[j].coef, banks[j].enable, alt, limited);
          if (alt == outr.u) begin
            chk_bank = j;
            found = 1'b1;
          end
        end
        if (`CHECK_MONITOR(!found))
          fail($sformatf("tx_out at edge %0d is %s, the model gives %s for input %s accepted at edge %0d",
                         outr.at_edge, cstr(outr.u), cstr(want), cstr(inr.x), inr.at_edge));
      end

      lat = int'(outr.at_edge - inr.at_edge);
      if (`CHECK_MONITOR(lat < LATENCY || (outr.notready < inr.at_edge - CLEAN_SPAN && lat != LATENCY)))
        fail($sformatf("sample accepted at edge %0d left at edge %0d", inr.at_edge, outr.at_edge));
      checked++;
    end
  endfunction

  task tx_drive();
    if (!vif.tx_in_valid || in_moved) begin
      if (src_on) begin
        cint_t s = next_source();
        vif.tx_in_valid = 1'b1;
        vif.tx_in_i = s.re[15:0];
        vif.tx_in_q = s.im[15:0];
      end else begin
        vif.tx_in_valid = 1'b0;
      end
    end
    vif.tx_out_ready = !stall_on;
  endtask

  // values a quarter cycle before edge e, as that edge takes them
  task tx_sample();
    longint e = vif.core_cycle + 1;
    in_moved = vif.tx_in_valid && dout.tx_in_ready;
    if (!live) begin
      live = vif.core_rst_n;
      return;
    end
    if (in_moved) in_q.push_back('{e, '{sext16(int'(vif.tx_in_i)), sext16(int'(vif.tx_in_q))}});
    if (dout.tx_out_valid && vif.tx_out_ready) begin
      out_rec_t r;
      r.at_edge = e;
      r.u = '{sext16(int'(dout.tx_out_i)), sext16(int'(dout.tx_out_q))};
      r.notready = last_notready;
      out_q.push_back(r);
      if (out_count < REC_SIZE && e < REC_SIZE) begin
        out_u[out_count] = {dout.tx_out_i, dout.tx_out_q};
        out_edge[out_count] = e;
        air_rec[e] = {dout.tx_out_i, dout.tx_out_q};
        out_count++;
      end else if (`CHECK_MONITOR(out_count == REC_SIZE || e == REC_SIZE)) begin
        fail("transmit record full");
      end
    end
    if (!vif.tx_out_ready) last_notready = e;
    if (e % 256 == 0) check_stream();
  endtask

  task tx_engine();
    forever begin
      @(posedge vif.core_clk);
      #(period_ns * 0.25);
      tx_drive();
      #(period_ns * 0.5);
      tx_sample();
    end
  endtask

  // coupler path and observation link

  real path_g_re = 1.0;
  real path_g_im = 0.0;
  real beta0_re = 0.0;
  real beta0_im = 0.0;
  real beta1_re = 0.0;
  real beta1_im = 0.0;
  int clip_every = 0;
  int path_delay = PATH_DELAY;
  bit link_on = 1'b0;
  bit orx_hold_reset = 1'b1;
  longint orx_words = 0;
  int fifo_starts = 0;

  function void air_at(longint t, output real re, output real im);
    cint_t s;
    re = 0.0;
    im = 0.0;
    if (t < 0 || t >= REC_SIZE || t > vif.core_cycle) return;
    s = unpack_sample(air_rec[t]);
    re = s.re;
    im = s.im;
  endfunction

  // gain and a third-order memory term of the antenna, with planned clipping
  function cint_t path_sample(longint n);
    real a_re, a_im, p_re, p_im, m2, y_re, y_im;
    cint_t y;
    air_at(n - path_delay, a_re, a_im);
    air_at(n - path_delay - 1, p_re, p_im);
    m2 = (a_re * a_re + a_im * a_im) / (32768.0 * 32768.0);
    y_re = a_re + (beta0_re * a_re - beta0_im * a_im) * m2;
    y_im = a_im + (beta0_re * a_im + beta0_im * a_re) * m2;
    m2 = (p_re * p_re + p_im * p_im) / (32768.0 * 32768.0);
    y_re += (beta1_re * p_re - beta1_im * p_im) * m2;
    y_im += (beta1_re * p_im + beta1_im * p_re) * m2;
    y.re = round_sat16(path_g_re * y_re - path_g_im * y_im);
    y.im = round_sat16(path_g_re * y_im + path_g_im * y_re);
    if (clip_every > 0 && n % clip_every == 0) y.re = 32767;
    return y;
  endfunction

  task orx_engine();
    bit was_on = 1'b0;
    forever begin
      cint_t y0, y1;
      longint n;
      @(posedge vif.orx_clk);
      #(period_ns * 0.5);
      n = 2 * orx_words;
      y0 = path_sample(n);
      y1 = path_sample(n + 1);
      if (n + 1 < REC_SIZE) begin
        y_rec[n] = pack_sample(y0);
        y_rec[n + 1] = pack_sample(y1);
      end
      vif.orx_data = {pack_sample(y1), pack_sample(y0)};
      vif.orx_valid = link_on;
      vif.orx_rst_n = !orx_hold_reset;
      if (link_on && !was_on) fifo_starts++;
      was_on = link_on;
      orx_words++;
    end
  endtask

  task set_path(real gain, real phase_rad);
    path_g_re = gain * $cos(phase_rad);
    path_g_im = gain * $sin(phase_rad);
    beta0_re = 0.01;
    beta0_im = 0.004;
    beta1_re = 0.003;
    beta1_im = -0.002;
  endtask

  function cint_t inverse_gain();
    real mag = path_g_re * path_g_re + path_g_im * path_g_im;
    cint_t g;
    g.re = round_int(1024.0 * path_g_re / mag);
    g.im = round_int(-1024.0 * path_g_im / mag);
    return g;
  endfunction

  // AXI4-Lite master, one access at a time

  longint issue_edge = 0;
  longint taken_edge = 0;

  task axi_step();
    @(posedge vif.aclk);
    #(period_ns * 0.25);
  endtask

  task axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                  output logic [1:0] resp, output logic [31:0] rdata);
    int cycles = 0;
    bit done = 1'b0;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    resp = 2'bxx;
    rdata = 'x;
    axi_step();
    issue_edge = vif.core_cycle;
    if (write) begin
      vif.s_axi_awaddr = addr;
      vif.s_axi_awvalid = 1'b1;
      vif.s_axi_wdata = data;
      vif.s_axi_wstrb = 4'hF;
      vif.s_axi_wvalid = 1'b1;
      vif.s_axi_bready = 1'b1;
    end else begin
      vif.s_axi_araddr = addr;
      vif.s_axi_arvalid = 1'b1;
      vif.s_axi_rready = 1'b1;
    end
    while (!done) begin
      bit aw_taken, w_taken, ar_taken;
      #(period_ns * 1.5);
      cycles++;
      aw_taken = vif.s_axi_awvalid && dout.s_axi_awready === 1'b1;
      w_taken = vif.s_axi_wvalid && dout.s_axi_wready === 1'b1;
      ar_taken = vif.s_axi_arvalid && dout.s_axi_arready === 1'b1;
      if ((aw_taken || w_taken) && (aw_done || aw_taken) && (w_done || w_taken)) taken_edge = issue_edge + 2 * cycles;
      if (ar_taken) taken_edge = issue_edge + 2 * cycles;
      aw_done = aw_done || aw_taken;
      w_done = w_done || w_taken;
      if (write && vif.s_axi_bready && dout.s_axi_bvalid === 1'b1) begin
        resp = dout.s_axi_bresp;
        done = 1'b1;
      end
      if (!write && vif.s_axi_rready && dout.s_axi_rvalid === 1'b1) begin
        resp = dout.s_axi_rresp;
        rdata = dout.s_axi_rdata;
        done = 1'b1;
      end
      if (`CHECK(cycles > 64)) begin
        fail($sformatf("AXI %s of 0x%03h did not complete", write ? "write" : "read", addr));
        break;
      end
      axi_step();
      if (aw_taken) vif.s_axi_awvalid = 1'b0;
      if (w_taken) vif.s_axi_wvalid = 1'b0;
      if (ar_taken) vif.s_axi_arvalid = 1'b0;
    end
    vif.s_axi_awvalid = 1'b0;
    vif.s_axi_wvalid = 1'b0;
    vif.s_axi_arvalid = 1'b0;
    vif.s_axi_bready = 1'b0;
    vif.s_axi_rready = 1'b0;
  endtask

  // register copies kept by the bench

  int cfg_fd [FD_TAPS];
  cint_t cfg_gain;
  int cfg_min_seg;
  int cfg_pivot;
  int cfg_align;
  logic [31:0] cfg_irq_en;
  bit cfg_corr_en;
  logic [12:0] cfg_cap_addr;
  cint_t cfg_shadow [MAX_B];
  cint_t cfg_active [MAX_B];

  task config_defaults();
    foreach (cfg_fd[j]) cfg_fd[j] = 0;
    cfg_fd[0] = 1024;
    cfg_gain = '{1024, 0};
    cfg_min_seg = MIN_SEG_RESET;
    cfg_pivot = 12;
    cfg_align = 0;
    cfg_irq_en = 32'h0;
    cfg_corr_en = 1'b0;
    cfg_cap_addr = 13'h0;
    foreach (cfg_shadow[k]) cfg_shadow[k] = '{0, 0};
    foreach (cfg_active[k]) cfg_active[k] = '{0, 0};
  endtask

  task note_write(logic [11:0] addr, logic [31:0] data);
    if (addr >= A_FD_TAP && addr < A_FD_TAP + 32) cfg_fd[(addr - A_FD_TAP) / 4] = sext12(int'(data[11:0]));
    else if (addr >= A_SHADOW && addr < A_SHADOW + 4 * B) cfg_shadow[(addr - A_SHADOW) / 4] = pair_from_reg(data);
    else case (addr)
      A_CTRL: cfg_corr_en = data[0];
      A_GAIN: cfg_gain = pair_from_reg(data);
      A_MIN_SEG: cfg_min_seg = int'(data[4:0]);
      A_PIVOT: cfg_pivot = int'(data[4:0]);
      A_ALIGN: cfg_align = int'(data[9:0]);
      A_IRQ_EN: cfg_irq_en = data & IRQ_ALL;
      A_CAP_ADDR: cfg_cap_addr = data[12:0];
      default: ;
    endcase
  endtask

  task reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    logic [31:0] unused;
    axi_access(1'b1, addr, data, resp, unused);
    if (`CHECK(resp !== OKAY)) fail($sformatf("write 0x%08h to 0x%03h answered %b", data, addr, resp));
    else note_write(addr, data);
  endtask

  task reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_access(1'b0, addr, 32'h0, resp, data);
    if (`CHECK(resp !== OKAY)) fail($sformatf("read of 0x%03h answered %b", addr, resp));
  endtask

  task read_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (`CHECK(data !== want)) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, want));
  endtask

  task expect_status(int bit_index, bit value, string what);
    logic [31:0] st;
    reg_read(A_STATUS, st);
    if (`CHECK(st[bit_index] !== value))
      fail($sformatf("%s: STATUS 0x%02h, bit %0d should be %0b", what, st[7:0], bit_index, value));
  endtask

  // every copy the bench keeps, read back
  task read_config(string what);
    read_expect(A_CTRL, {31'h0, cfg_corr_en}, what);
    read_expect(A_GAIN, pair_readback(cfg_gain), what);
    read_expect(A_ALIGN, cfg_align, what);
    read_expect(A_MIN_SEG, cfg_min_seg, what);
    read_expect(A_PIVOT, cfg_pivot, what);
    read_expect(A_IRQ_EN, cfg_irq_en, what);
    read_expect(A_CAP_ADDR, {19'h0, cfg_cap_addr}, what);
    for (int j = 0; j < FD_TAPS; j++) read_expect(A_FD_TAP + 4 * j, {16'h0, 16'(cfg_fd[j])}, what);
    for (int k = 0; k < B; k++) read_expect(A_SHADOW + 4 * k, pair_readback(cfg_shadow[k]), what);
  endtask

  // the command's AXI write starts at an aclk edge one core cycle after a multiple of four, so
  // that every phased command meets the same solve_clk phase
  task issue_command(logic [31:0] cmd, bit phased, output longint at_edge);
    if (phased)
      while ((vif.core_cycle + 2) % 4 != 1) axi_step();
    reg_write(A_CMD, cmd);
    at_edge = issue_edge;
  endtask

  task wait_idle(int limit_cycles);
    logic [31:0] st;
    longint start = vif.core_cycle;
    forever begin
      reg_read(A_STATUS, st);
      if (st[ST_BUSY] === 1'b0) break;
      if (`CHECK(vif.core_cycle - start > limit_cycles)) begin
        fail($sformatf("BUSY still set %0d cycles after the command", limit_cycles));
        break;
      end
      wait_cycles(200);
    end
  endtask

  // core edge at which irq was first seen high
  task wait_irq(int limit_cycles, string what, output longint seen);
    longint limit = vif.core_cycle + limit_cycles;
    bit raised = 1'b0;
    seen = -1;
    while (!raised && vif.core_cycle < limit) begin
      core_step();
      raised = (dout.irq === 1'b1);
    end
    if (`CHECK(raised)) seen = vif.core_cycle;
    else fail($sformatf("irq not raised within %0d cycles: %s", limit_cycles, what));
  endtask

  // a write that the idle slave takes at aclk edge 'at_edge'
  task write_taken_at(logic [11:0] addr, logic [31:0] data, longint at_edge, string what,
                      output logic [1:0] resp);
    logic [31:0] unused;
    while (vif.core_cycle < at_edge - 4) axi_step();
    axi_access(1'b1, addr, data, resp, unused);
    if (`CHECK(taken_edge != at_edge))
      fail($sformatf("stimulus: %s: write to 0x%03h taken at edge %0d, planned %0d", what, addr, taken_edge, at_edge));
    if (resp === OKAY) note_write(addr, data);
  endtask

  // bank bookkeeping

  task bank_begin();
    if (pending_from < 0) pending_from = vif.core_cycle;
  endtask

  task bank_settle();
    logic [31:0] v;
    cint_t coef [MAX_B];
    foreach (coef[k]) coef[k] = '{0, 0};
    for (int k = 0; k < B; k++) begin
      reg_read(A_ACTIVE + 4 * k, v);
      coef[k] = pair_from_reg(v);
      if (`CHECK(v !== pair_readback(coef[k]))) fail($sformatf("ACTIVE %0d reads 0x%08h, not sign-extended", k, v));
    end
    cfg_active = coef;
    reg_read(A_CTRL, v);
    add_bank(coef, v[0]);
    pending_from = -1;
    check_stream();
  endtask

  task set_ctrl(bit enable);
    bank_begin();
    reg_write(A_CTRL, {31'h0, enable});
    bank_settle();
  endtask

  task write_bank(cint_t coef [MAX_B]);
    for (int k = 0; k < B; k++) reg_write(A_SHADOW + 4 * k, pack_pair(coef[k]));
  endtask

  task random_bank(int range, output cint_t coef [MAX_B]);
    foreach (coef[k]) coef[k] = '{0, 0};
    for (int k = 0; k < B; k++) coef[k] = '{rnd_range(-range, range), rnd_range(-range, range)};
  endtask

  task swap_bank(string what);
    logic [31:0] v;
    longint at_edge;
    reg_read(A_RESULT, v);
    bank_begin();
    issue_command(CMD_SWAP, 1'b0, at_edge);
    bank_settle();
    for (int k = 0; k < B; k++)
      if (`CHECK(cfg_active[k] != cfg_shadow[k]))
        fail($sformatf("%s: after SWAP ACTIVE %0d is %s, SHADOW %s", what, k, cstr(cfg_active[k]),
                       cstr(cfg_shadow[k])));
    read_expect(A_RESULT, v, {what, ", RESULT after SWAP"});
  endtask

  // capture readback and its place in the bench's records

  int k_issue [4];
  bit k_issue_known [4];
  longint k_fifo = 0;
  int k_fifo_starts = -1;
  longint cap_m0 = 0;
  longint cap_n0 = 0;

  function longint first_out_at(longint at_edge);
    longint lo = 0;
    longint hi = out_count;
    while (lo < hi) begin
      longint mid = (lo + hi) / 2;
      if (out_edge[mid] < at_edge) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  task read_samples(logic [12:0] start, int count, output cint_t s [4]);
    logic [31:0] v;
    reg_write(A_CAP_ADDR, {19'h0, start});
    for (int i = 0; i < count; i++) begin
      reg_read(A_CAP_DATA, v);
      s[i] = unpack_sample(v);
    end
    cfg_cap_addr = {start[12], 12'(start[11:0] + count)};
  endtask

  function bit nearer(longint a, longint b, longint center);
    return (a - center) * (a - center) < (b - center) * (b - center);
  endfunction

  function bit contiguous(longint m0);
    return m0 >= 0 && m0 + CAP_SAMPLES <= out_count && out_edge[m0 + CAP_SAMPLES - 1] - out_edge[m0] == CAP_SAMPLES - 1;
  endfunction

  // The transmit capture is found by its first samples near the command, the coupler capture near
  // DELAY plus the latency of the FIFO, which holds until the FIFO starts again.
  task locate_capture(longint cmd_edge, string what, output bit ok);
    cint_t r [4];
    cint_t c [4];
    longint best, center;
    int phase = int'(cmd_edge % 4);
    int spots [6] = '{255, 256, 2047, 2048, 4094, 4095};

    ok = 1'b0;
    read_samples(13'h0000, 4, r);
    center = cmd_edge + (k_issue_known[phase] ? k_issue[phase] : 0);
    best = -1;
    for (longint j = first_out_at(cmd_edge - 64); j + CAP_SAMPLES <= out_count && out_edge[j] <= cmd_edge + 800; j++)
      if (unpack_sample(out_u[j]) == r[0] && unpack_sample(out_u[j + 1]) == r[1] &&
          unpack_sample(out_u[j + 2]) == r[2] && unpack_sample(out_u[j + 3]) == r[3])
        if (best < 0 || nearer(out_edge[j], out_edge[best], center)) best = j;
    if (`CHECK(best < 0)) begin
      fail($sformatf("%s: transmit capture %s %s ... not found near edge %0d", what, cstr(r[0]), cstr(r[1]), cmd_edge));
      return;
    end
    cap_m0 = best;
    if (k_issue_known[phase] && out_edge[best] - cmd_edge != k_issue[phase])
      $display("note: %s: transmit capture starts %0d edges after its command, %0d before", what,
               out_edge[best] - cmd_edge, k_issue[phase]);
    k_issue[phase] = int'(out_edge[best] - cmd_edge);
    k_issue_known[phase] = 1'b1;

    read_samples(13'h1000, 4, c);
    center = out_edge[cap_m0] + cfg_align + ((k_fifo_starts == fifo_starts) ? k_fifo : 0);
    best = -1;
    for (longint n = center - 800; n <= center + 800; n++)
      if (n >= 0 && n + CAP_SAMPLES <= 2 * orx_words && unpack_sample(y_rec[n]) == c[0] &&
          unpack_sample(y_rec[n + 1]) == c[1] && unpack_sample(y_rec[n + 2]) == c[2] &&
          unpack_sample(y_rec[n + 3]) == c[3])
        if (best < 0 || nearer(n, best, center)) best = n;
    if (`CHECK(best < 0)) begin
      fail($sformatf("%s: coupler capture %s %s ... not found near %0d", what, cstr(c[0]), cstr(c[1]), center));
      return;
    end
    cap_n0 = best;

    for (int i = 0; i < 6; i += 2) begin
      read_samples(spots[i], 2, r);
      read_samples(13'h1000 | spots[i], 2, c);
      for (int k = 0; k < 2; k++) begin
        if (`CHECK(r[k] != unpack_sample(out_u[cap_m0 + spots[i] + k])))
          fail($sformatf("%s: transmit capture sample %0d is %s, tx_out gave %s", what, spots[i] + k, cstr(r[k]),
                         cstr(unpack_sample(out_u[cap_m0 + spots[i] + k]))));
        if (`CHECK(c[k] != unpack_sample(y_rec[cap_n0 + spots[i] + k])))
          fail($sformatf("%s: coupler capture sample %0d is %s, the link sent %s", what, spots[i] + k, cstr(c[k]),
                         cstr(unpack_sample(y_rec[cap_n0 + spots[i] + k]))));
      end
    end
    ok = 1'b1;
  endtask

  // offset of the coupler capture against the transmit capture less DELAY, fixed while the FIFO runs
  task check_alignment(string what);
    longint offset = cap_n0 - out_edge[cap_m0] - cfg_align;
    if (k_fifo_starts == fifo_starts) begin
      if (`CHECK(offset != k_fifo))
        fail($sformatf("%s: with DELAY %0d the coupler capture sits %0d samples after the transmit capture, expected %0d",
                       what, cfg_align, offset + cfg_align, k_fifo + cfg_align));
    end else begin
      k_fifo = offset;
      k_fifo_starts = fifo_starts;
    end
  endtask

  // consecutive samples of one stream of the located capture, then INDEX, which wraps within the stream
  task read_block(string what, bit coupler, int first, int count);
    logic [31:0] v;
    cint_t want;
    reg_write(A_CAP_ADDR, {19'h0, coupler, 12'(first)});
    for (int i = first; i < first + count; i++) begin
      reg_read(A_CAP_DATA, v);
      want = unpack_sample(coupler ? y_rec[cap_n0 + i] : out_u[cap_m0 + i]);
      if (`CHECK(unpack_sample(v) != want))
        fail($sformatf("%s: sample %0d is %s, %s %s", what, i, cstr(unpack_sample(v)),
                       coupler ? "the link sent" : "tx_out gave", cstr(want)));
    end
    read_expect(A_CAP_ADDR, {19'h0, coupler, 12'(first + count)}, {what, ", CAP_ADDR after the reads"});
  endtask

  task run_capture(string what, output longint at_edge);
    logic [31:0] st;
    issue_command(CMD_CAPTURE, 1'b1, at_edge);
    wait_idle(20000);
    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_CAPTURED] !== 1'b1 || st[ST_CAPTURE_VALID] !== 1'b1))
      fail($sformatf("%s: STATUS 0x%02h after a capture of a steady stream", what, st[7:0]));
  endtask

  // capture, locate, and set DELAY so that coupler sample i is transmit sample i through the path
  task align_link();
    bit ok;
    longint at_edge;
    int delay;
    run_capture("alignment capture", at_edge);
    locate_capture(at_edge, "alignment capture", ok);
    if (!ok) return;
    check_alignment("alignment capture");
    delay = int'(path_delay - k_fifo);
    if (`CHECK(delay < 0 || delay > 1023)) begin
      fail($sformatf("needed DELAY %0d out of range", delay));
      return;
    end
    reg_write(A_ALIGN, delay);
    expect_status(ST_ALIGN_STALE, 1'b0, "after ALIGN");
  endtask

  // updates and their model

  typedef struct {
    int fd [FD_TAPS];
    cint_t gain;
    int min_seg;
    int pivot;
    cint_t shadow [MAX_B];
    cint_t active [MAX_B];
    logic [31:0] cycles;
    int n_seg;
  } update_setup_t;

  typedef struct {
    int code;
    int n_seg;
    logic [15:0] mask;
    logic [31:0] cycles;
    logic [31:0] irq_status;
    cint_t shadow [MAX_B];
    cint_t active [MAX_B];
  } update_seen_t;

  cint_t model_tx [CAP_SAMPLES];
  cint_t model_cpl [CAP_SAMPLES];
  longint model_gram [MAX_S][MAX_E][2];

  function int model_update(longint m0, longint n0, update_setup_t setup, output int n_seg, output int mask,
                            output cint_t coef [MAX_B]);
    for (int i = 0; i < CAP_SAMPLES; i++) begin
      model_tx[i] = unpack_sample(out_u[m0 + i]);
      model_cpl[i] = unpack_sample(y_rec[n0 + i]);
    end
    mask = clip_mask(TAPS, model_cpl);
    train(TAPS, model_tx, model_cpl, setup.fd, setup.gain, model_gram);
    return solve_gram(TAPS, model_gram, mask, setup.min_seg, setup.pivot, coef, n_seg);
  endfunction

  task snapshot(output update_setup_t setup);
    logic [31:0] v;
    setup.fd = cfg_fd;
    setup.gain = cfg_gain;
    setup.min_seg = cfg_min_seg;
    setup.pivot = cfg_pivot;
    setup.shadow = cfg_shadow;
    setup.active = cfg_active;
    reg_read(A_UPDATE_CYCLES, setup.cycles);
    reg_read(A_RESULT, v);
    setup.n_seg = int'(v[12:8]);
  endtask

  // results as the registers give them; SHADOW and ACTIVE hold until the next update copies
  task read_results(bit with_mask, output update_seen_t seen);
    logic [31:0] v;
    reg_read(A_RESULT, v);
    seen.code = int'(v[3:0]);
    seen.n_seg = int'(v[12:8]);
    seen.mask = 16'h0;
    if (with_mask) begin
      reg_read(A_CLIP_MASK, v);
      seen.mask = v[15:0];
    end
    reg_read(A_UPDATE_CYCLES, seen.cycles);
    reg_read(A_IRQ_STATUS, seen.irq_status);
    foreach (seen.shadow[k]) seen.shadow[k] = '{0, 0};
    for (int k = 0; k < B; k++) begin
      reg_read(A_SHADOW + 4 * k, v);
      seen.shadow[k] = pair_from_reg(v);
    end
    cfg_shadow = seen.shadow;
    bank_settle();
    seen.active = cfg_active;
  endtask

  // With the stream held open an update runs four core cycles a solve_clk cycle from the command's
  // edge to the swap, which irq follows within a few cycles.
  function void check_update(string what, update_seen_t seen, update_setup_t setup, int want,
                             longint m0, longint n0, bit with_mask, longint cmd_edge, longint irq_edge);
    int model_code, model_nseg, model_mask;
    cint_t coef [MAX_B];
    longint span = irq_edge - cmd_edge - 4 * longint'(seen.cycles);

    model_code = model_update(m0, n0, setup, model_nseg, model_mask, coef);
    $display("%s: RESULT %s, N_SEG %0d, CLIP_MASK %s, UPDATE_CYCLES %0d (irq %0d core cycles after the command), ACTIVE %s",
             what, result_name(seen.code), seen.n_seg, with_mask ? $sformatf("%04h", seen.mask) : "overwritten",
             seen.cycles, irq_edge - cmd_edge, bank_str(seen.active));
    $display("%s: model RESULT %s, N_SEG %0d, CLIP_MASK %04h, coefficients %s", what, result_name(model_code),
             model_nseg, model_mask, bank_str(coef));
    if (`CHECK(seen.code != model_code))
      fail($sformatf("%s: RESULT %s, the model gives %s", what, result_name(seen.code),
                                                result_name(model_code)));
    if (`CHECK(seen.n_seg != model_nseg))
      fail($sformatf("%s: N_SEG %0d, the model gives %0d", what, seen.n_seg, model_nseg));
    if (`CHECK(with_mask && seen.mask !== model_mask))
      fail($sformatf("%s: CLIP_MASK %04h, the model gives %04h", what, seen.mask, model_mask));
    if (`CHECK(model_code != want))
      fail($sformatf("%s: stimulus gives %s where the case needs %s", what, result_name(model_code), result_name(want)));

    if (seen.code == RESULT_OK) begin
      for (int k = 0; k < B; k++) begin
        if (`CHECK(seen.shadow[k] != coef[k])) fail($sformatf("%s: SHADOW %0d is %s, the model gives %s", what, k,
                                                      cstr(seen.shadow[k]), cstr(coef[k])));
        if (`CHECK(seen.active[k] != coef[k])) fail($sformatf("%s: ACTIVE %0d is %s, the model gives %s", what, k,
                                                      cstr(seen.active[k]), cstr(coef[k])));
      end
      if (`CHECK(seen.cycles == 0 || seen.cycles > 16384)) fail($sformatf("%s: UPDATE_CYCLES %0d", what, seen.cycles));
      else if (`CHECK(span < 0 || span > 24))
        fail($sformatf("%s: UPDATE_CYCLES %0d against %0d core cycles from the command to irq", what, seen.cycles,
                       irq_edge - cmd_edge));
      if (`CHECK(seen.irq_status[0] !== 1'b1))
        fail($sformatf("%s: IRQ_STATUS 0x%02h without UPDATE_DONE", what, seen.irq_status));
    end else begin
      for (int k = 0; k < B; k++)
        if (`CHECK(seen.shadow[k] != setup.shadow[k] || seen.active[k] != setup.active[k]))
          fail($sformatf("%s: bank %0d changed by an update that ended with %s", what, k, result_name(seen.code)));
      if (`CHECK(seen.cycles !== setup.cycles)) fail($sformatf("%s: UPDATE_CYCLES changed without a swap", what));
      if (`CHECK(seen.irq_status[1] !== 1'b1))
        fail($sformatf("%s: IRQ_STATUS 0x%02h without UPDATE_FAIL", what, seen.irq_status));
    end
  endfunction

  task finish_located(string what, update_seen_t seen, update_setup_t setup, int want, longint cmd_edge,
                      longint irq_edge);
    bit ok;
    locate_capture(cmd_edge, what, ok);
    if (!ok) return;
    if (`CHECK(!contiguous(cap_m0))) fail($sformatf("%s: update ran on a capture over a transmit gap", what));
    check_alignment(what);
    check_update(what, seen, setup, want, cap_m0, cap_n0, 1'b1, cmd_edge, irq_edge);
  endtask

  longint last_cmd_edge = 0;
  longint last_irq_edge = 0;

  task run_update(string what, int want);
    update_setup_t setup;
    update_seen_t seen;
    longint cmd_edge, irq_edge;
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    snapshot(setup);
    bank_begin();
    issue_command(CMD_UPDATE, 1'b1, cmd_edge);
    wait_irq(80000, what, irq_edge);
    last_cmd_edge = cmd_edge;
    last_irq_edge = irq_edge;
    expect_status(ST_BUSY, 1'b0, {what, ", after irq"});
    read_results(1'b1, seen);
    finish_located(what, seen, setup, want, cmd_edge, irq_edge);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
  endtask

  // The first update's capture is overwritten by the second's before it can be read, so it is
  // placed from the command edge as the earlier captures of the same phase were. If the model
  // differs there, nearby starts are tried to say where the capture went.
  task check_overwritten(string what, update_seen_t seen, update_setup_t setup, int want,
                         longint cmd_edge, longint irq_edge);
    int phase = int'(cmd_edge % 4);
    longint m0, n0;
    if (`CHECK(!k_issue_known[phase])) begin
      fail($sformatf("%s: no earlier capture in command phase %0d", what, phase));
      return;
    end
    m0 = first_out_at(cmd_edge + k_issue[phase]);
    if (`CHECK(m0 >= out_count || out_edge[m0] != cmd_edge + k_issue[phase] || !contiguous(m0))) begin
      fail($sformatf("%s: the transmit record has no steady capture at edge %0d", what, cmd_edge + k_issue[phase]));
      return;
    end
    n0 = out_edge[m0] + cfg_align + k_fifo;
    begin
      int failures_before = failures;
      check_update(what, seen, setup, want, m0, n0, 1'b0, cmd_edge, irq_edge);
      if (failures != failures_before)
        for (int shift = 1; shift <= SEARCH_SPAN; shift++)
          for (int sign = -1; sign <= 1; sign += 2) begin
            int code, nseg, mask;
            cint_t coef [MAX_B];
            longint m = m0 + sign * shift;
            if (contiguous(m)) begin
              code = model_update(m, out_edge[m] + cfg_align + k_fifo, setup, nseg, mask, coef);
              if (code == seen.code && nseg == seen.n_seg && (code != RESULT_OK || same_bank(coef, seen.active)))
                $display("note: %s: the results fit a capture %0d samples from the expected start", what, sign * shift);
            end
          end
    end
  endtask

  // the second UPDATE is written as soon as irq reports the end of the first
  task update_pair(string what, int first_want, int second_want, int second_min_seg);
    update_setup_t setup_first, setup_second;
    update_seen_t seen_first, seen_second;
    longint cmd_first, cmd_second, irq_first, irq_second;
    logic [31:0] st;

    reg_write(A_IRQ_STATUS, IRQ_ALL);
    snapshot(setup_first);
    bank_begin();
    issue_command(CMD_UPDATE, 1'b1, cmd_first);
    wait_irq(80000, {what, ", first update"}, irq_first);
    if (second_min_seg >= 0) reg_write(A_MIN_SEG, second_min_seg);
    setup_second = setup_first;
    setup_second.min_seg = cfg_min_seg;
    issue_command(CMD_UPDATE, 1'b0, cmd_second);
    $display("%s: first UPDATE at edge %0d, irq at %0d, second UPDATE at %0d", what, cmd_first, irq_first, cmd_second);

    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_BUSY] !== 1'b1))
      fail($sformatf("%s: STATUS 0x%02h, the second update did not start", what, st[7:0]));
    read_results(1'b0, seen_first);
    setup_second.shadow = seen_first.shadow;
    setup_second.active = seen_first.active;
    setup_second.cycles = seen_first.cycles;
    setup_second.n_seg = seen_first.n_seg;
    bank_begin();
    reg_write(A_IRQ_STATUS, IRQ_ALL);

    wait_irq(80000, {what, ", second update"}, irq_second);
    expect_status(ST_BUSY, 1'b0, {what, ", after the second irq"});
    read_results(1'b1, seen_second);
    finish_located({what, ", second"}, seen_second, setup_second, second_want, cmd_second, irq_second);
    check_overwritten({what, ", first"}, seen_first, setup_first, first_want, cmd_first, irq_first);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
  endtask

  // a capture and a swap after the updates, both taken
  task later_commands(string what);
    logic [31:0] v, result;
    cint_t coef [MAX_B];
    longint at_edge;
    bit ok;
    reg_read(A_RESULT, result);
    run_capture({what, ", later capture"}, at_edge);
    reg_read(A_IRQ_STATUS, v);
    if (`CHECK(v[2] !== 1'b1 || v[1] !== 1'b0))
      fail($sformatf("%s: IRQ_STATUS 0x%02h after a later capture", what, v));
    locate_capture(at_edge, {what, ", later capture"}, ok);
    if (ok) check_alignment({what, ", later capture"});
    read_expect(A_RESULT, result, {what, ", RESULT after the later capture"});
    random_bank(500, coef);
    write_bank(coef);
    swap_bank({what, ", later swap"});
    reg_write(A_IRQ_STATUS, IRQ_ALL);
  endtask

  // common start

  task start_up();
    logic [31:0] st;
    logic [1:0] resp;
    longint start;
    vif.core_rst_n = 1'b0;
    vif.s_axi_aresetn = 1'b0;
    orx_hold_reset = 1'b1;
    wait_cycles(20);
    #(period_ns * 0.25);
    vif.core_rst_n = 1'b1;
    vif.s_axi_aresetn = 1'b1;
    orx_hold_reset = 1'b0;
    start = vif.core_cycle;
    forever begin
      axi_access(1'b0, A_STATUS, 32'h0, resp, st);
      if (resp === OKAY && st[ST_READY] === 1'b1) break;
      if (`CHECK(vif.core_cycle - start > 400)) begin
        fail("STATUS.READY not set");
        break;
      end
    end
    read_expect(A_ID, 32'h50494D44, "ID");
  endtask

  task prepare_link();
    set_tones(6, 0.9, 0.2);
    set_path(0.95, 0.1);
    reg_write(A_GAIN, pack_pair(inverse_gain()));
    set_ctrl(1'b1);
    reg_write(A_IRQ_EN, IRQ_UPDATE_DONE | IRQ_UPDATE_FAIL);
    src_on = 1'b1;
    link_on = 1'b1;
    wait_cycles(600);
    expect_status(ST_FIFO_RUN, 1'b1, "link running");
    expect_status(ST_ALIGN_STALE, 1'b1, "after the FIFO start");
    align_link();
  endtask

  task finish_test();
    src_on = 1'b0;
    stall_on = 1'b0;
    wait_cycles(64);
    pending_from = -1;
    check_stream();
    if (`CHECK(in_q.size() > 0)) fail($sformatf("%0d accepted inputs never left", in_q.size()));
    if (`CHECK(out_q.size() > 0)) fail($sformatf("%0d output samples without inputs", out_q.size()));
    $display("checked %0d transmit samples over %0d core cycles", checked, vif.core_cycle);
    $display("checks %0d at %0d places, %0d of them by the monitors", checks, check_lines.size(),
             monitor_checks);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  endtask

  // tests

  task test_back_to_back();
    start_up();
    prepare_link();
    update_pair("back to back", RESULT_OK, RESULT_OK, -1);
    later_commands("back to back");
    finish_test();
  endtask

  // A clip every 1,500 coupler samples taints two or three segments of any capture, and MIN_SEG
  // of 17 is more than the segments of any TAPS.
  task test_after_segments();
    start_up();
    prepare_link();
    clip_every = 1500;
    wait_cycles(100);
    reg_write(A_MIN_SEG, 17);
    update_pair("after SEGMENTS", RESULT_SEGMENTS, RESULT_OK, MIN_SEG_RESET);
    reg_write(A_MIN_SEG, 17);
    run_update("SEGMENTS again", RESULT_SEGMENTS);
    reg_write(A_MIN_SEG, MIN_SEG_RESET);
    run_update("OK again", RESULT_OK);
    later_commands("after SEGMENTS");
    finish_test();
  endtask

  // Each register gets a first value, then a second one after the idle. A second write that is
  // lost leaves the first value in place, which the update, the capture or the stream shows.
  task test_idle_reload();
    cint_t coef [MAX_B];
    cint_t gain;
    int aligned;
    logic [31:0] v;
    logic [1:0] resp;
    logic [11:0] alias_bits [3] = '{12'h200, 12'h400, 12'h800};
    longint at_edge, seen;
    bit ok;
    cint_t r [4];

    start_up();
    prepare_link();
    aligned = cfg_align;
    gain = inverse_gain();

    reg_write(A_ALIGN, aligned + 5);
    reg_write(A_GAIN, pack_pair(cint_t'{gain.re - 40, gain.im + 30}));
    for (int j = 0; j < FD_TAPS; j++) reg_write(A_FD_TAP + 4 * j, (j == 0) ? 900 : rnd_range(-60, 60));
    reg_write(A_MIN_SEG, 17);
    reg_write(A_PIVOT, 3);
    reg_write(A_IRQ_EN, 32'h10);
    reg_write(A_CAP_ADDR, 13'h0123);
    random_bank(300, coef);
    write_bank(coef);
    set_ctrl(1'b0);
    read_config("first values");

    // address bits above the register map select nothing, so aliases of GAIN answer SLVERR and zero
    foreach (alias_bits[k]) begin
      axi_access(1'b1, A_GAIN | alias_bits[k], 32'h0000_5a5a, resp, v);
      if (`CHECK(resp !== 2'b10))
        fail($sformatf("write to 0x%03h answered %b, expected SLVERR", A_GAIN | alias_bits[k], resp));
      axi_access(1'b0, A_GAIN | alias_bits[k], 32'd0, resp, v);
      if (`CHECK(resp !== 2'b10 || v !== 32'd0))
        fail($sformatf("read of 0x%03h answered %b with 0x%08h, expected SLVERR and zero", A_GAIN | alias_bits[k], resp, v));
    end
    read_config("after writes to aliases");

    wait_cycles(IDLE_CYCLES);
    reg_write(A_ALIGN, aligned);
    reg_write(A_GAIN, pack_pair(gain));
    reg_write(A_FD_TAP, 1022);
    reg_write(A_FD_TAP + 4, 2);
    for (int j = 2; j < FD_TAPS; j++) reg_write(A_FD_TAP + 4 * j, 0);
    reg_write(A_MIN_SEG, MIN_SEG_RESET + 1);
    reg_write(A_PIVOT, 14);
    reg_write(A_IRQ_EN, IRQ_UPDATE_DONE | IRQ_UPDATE_FAIL | IRQ_CAPTURE_DONE);
    reg_write(A_CAP_ADDR, 13'h1000 | 13'd3000);
    random_bank(200, coef);
    write_bank(coef);
    set_ctrl(1'b1);
    read_config("second values after an idle");
    swap_bank("swap after an idle");

    // capture after an idle, read first at the CAP_ADDR written above
    wait_cycles(IDLE_CYCLES);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    issue_command(CMD_CAPTURE, 1'b1, at_edge);
    wait_irq(20000, "CAPTURE_DONE after an idle", seen);
    reg_read(A_CAP_DATA, v);
    r[0] = unpack_sample(v);
    expect_status(ST_CAPTURE_VALID, 1'b1, "capture after an idle");
    locate_capture(at_edge, "capture after an idle", ok);
    if (ok) begin
      check_alignment("capture after an idle");
      if (`CHECK(r[0] != unpack_sample(y_rec[cap_n0 + 3000])))
        fail($sformatf("coupler capture sample 3000 is %s, the link sent %s", cstr(r[0]),
                       cstr(unpack_sample(y_rec[cap_n0 + 3000]))));
    end
    reg_write(A_IRQ_EN, IRQ_UPDATE_DONE | IRQ_UPDATE_FAIL);
    reg_write(A_IRQ_STATUS, IRQ_ALL);

    wait_cycles(IDLE_CYCLES);
    run_update("update after an idle", RESULT_OK);

    // a pivot floor at its lowest value stops the next solve
    wait_cycles(IDLE_CYCLES);
    reg_write(A_PIVOT, 0);
    run_update("PIVOT_SHIFT 0", RESULT_PIVOT);
    reg_write(A_PIVOT, 12);
    run_update("PIVOT_SHIFT 12", RESULT_OK);
    finish_test();
  endtask

  // the transmit stream and the link each stopped for a long time, then run again
  task test_idle_fifo();
    logic [31:0] st, result;
    longint at_edge;

    start_up();
    prepare_link();
    run_update("update before the stops", RESULT_OK);

    src_on = 1'b0;
    wait_cycles(IDLE_CYCLES);
    src_on = 1'b1;
    wait_cycles(200);
    stall_on = 1'b1;
    wait_cycles(IDLE_CYCLES / 2);
    stall_on = 1'b0;
    wait_cycles(200);

    link_on = 1'b0;
    wait_cycles(IDLE_CYCLES);
    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_FIFO_RUN] !== 1'b0 || st[ST_ALIGN_STALE] !== 1'b1 || st[ST_EVENT] !== 1'b1))
      fail($sformatf("STATUS 0x%02h with the link stopped", st[7:0]));
    reg_read(A_RESULT, result);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    issue_command(CMD_UPDATE, 1'b1, at_edge);
    read_expect(A_RESULT, {result[31:4], 4'(RESULT_STALE)}, "UPDATE with the link stopped");
    read_expect(A_IRQ_STATUS, IRQ_UPDATE_FAIL, "UPDATE with the link stopped");
    expect_status(ST_BUSY, 1'b0, "UPDATE with the link stopped");
    reg_write(A_IRQ_STATUS, IRQ_ALL);

    link_on = 1'b1;
    wait_cycles(200);
    expect_status(ST_FIFO_RUN, 1'b1, "link running again");
    align_link();
    run_update("update after the link stop", RESULT_OK);
    later_commands("after the link stop");
    finish_test();
  endtask

  // The link is delayed by DELAY plus the offset found at DELAY 0, so that at 1023 and at 1022 coupler
  // sample i is transmit sample i through the path. The packer takes odd and even DELAY by different paths.
  // Only the coupler capture is read whole, because a full read of both streams at both delays overruns
  // the transmit record. The updates use every sample of both.
  task test_max_delay();
    logic [31:0] st, result;
    longint at_edge;
    bit ok;
    int delays [2] = '{1023, 1022};
    string what;

    start_up();
    set_tones(6, 0.9, 0.2);
    set_path(0.95, 0.1);
    reg_write(A_GAIN, pack_pair(inverse_gain()));
    set_ctrl(1'b1);
    reg_write(A_IRQ_EN, IRQ_UPDATE_DONE | IRQ_UPDATE_FAIL);
    src_on = 1'b1;
    link_on = 1'b1;
    wait_cycles(600);
    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_FIFO_RUN] !== 1'b1 || st[ST_ALIGN_STALE] !== 1'b1 || st[ST_EVENT] !== 1'b1))
      fail($sformatf("STATUS 0x%02h after the FIFO start", st[7:0]));

    // no capture since the FIFO start, so DELAY is written and ALIGN_STALE stays set
    reg_write(A_ALIGN, 32'hFFFF_FFFF);
    read_expect(A_ALIGN, 32'h3FF, "ALIGN written with every bit set");
    expect_status(ST_ALIGN_STALE, 1'b1, "DELAY 1023 before any capture");
    reg_read(A_RESULT, result);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    issue_command(CMD_UPDATE, 1'b1, at_edge);
    read_expect(A_RESULT, {result[31:4], 4'(RESULT_STALE)}, "UPDATE at DELAY 1023 before any capture");
    read_expect(A_IRQ_STATUS, IRQ_UPDATE_FAIL, "UPDATE at DELAY 1023 before any capture");
    expect_status(ST_BUSY, 1'b0, "UPDATE at DELAY 1023 before any capture");
    reg_write(A_IRQ_STATUS, IRQ_ALL);

    // latency of the packer and the FIFO
    reg_write(A_ALIGN, 0);
    run_capture("capture at DELAY 0", at_edge);
    locate_capture(at_edge, "capture at DELAY 0", ok);
    if (!ok) finish_test();
    check_alignment("capture at DELAY 0");
    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_ALIGN_STALE] !== 1'b1 || st[ST_EVENT] !== 1'b0))
      fail($sformatf("STATUS 0x%02h after the first capture, ALIGN_STALE should hold until ALIGN is written", st[7:0]));
    $display("max delay: coupler capture %0d samples after the transmit capture at DELAY 0", k_fifo);

    foreach (delays[d]) begin
      what = $sformatf("DELAY %0d", delays[d]);
      path_delay = delays[d] + int'(k_fifo);
      reg_write(A_ALIGN, delays[d]);
      read_expect(A_ALIGN, delays[d], what);
      expect_status(ST_ALIGN_STALE, 1'b0, {what, " written after a capture"});

      run_capture({what, ", capture"}, at_edge);
      locate_capture(at_edge, {what, ", capture"}, ok);
      if (ok) begin
        check_alignment({what, ", capture"});
        $display("%s: coupler capture %0d samples after the transmit capture, path delay %0d", what,
                 cap_n0 - out_edge[cap_m0], path_delay);
        read_block({what, ", transmit capture"}, 1'b0, 0, 256);
        read_block({what, ", transmit capture"}, 1'b0, CAP_SAMPLES - 256, 256);
        read_block({what, ", coupler capture"}, 1'b1, 0, CAP_SAMPLES);
      end

      run_update({what, ", update"}, RESULT_OK);
      expect_status(ST_ALIGN_STALE, 1'b0, {what, ", after the update"});
    end
    finish_test();
  endtask

  // One orx reset with the link sending, released at an orx_clk edge that follows core edge
  // 'release_edge', and one access that the idle slave takes at aclk edge release_edge + 'offset'. While
  // the reset is held, a capture begins after the reset's slip and ALIGN is written after it, so that
  // ALIGN_STALE is clear until the FIFO starts again.
  task restart_access(bit write, logic [11:0] addr, logic [31:0] data, int offset, int phase, string what,
                      output logic [31:0] rdata, output longint release_edge);
    logic [1:0] resp;
    logic [31:0] st;
    longint at_edge;
    @(posedge vif.orx_clk);
    orx_hold_reset = 1'b1;
    wait_cycles(12);
    issue_command(CMD_CAPTURE, 1'b0, at_edge);
    wait_idle(20000);
    reg_write(A_ALIGN, cfg_align);
    reg_read(A_STATUS, st);
    if (`CHECK(st[ST_ALIGN_STALE] !== 1'b0 || st[ST_FIFO_RUN] !== 1'b0))
      fail($sformatf("stimulus: %s: STATUS 0x%02h while the orx reset is held", what, st[7:0]));

    @(posedge vif.orx_clk);
    release_edge = vif.core_cycle + 20;
    while (release_edge % 4 != phase) release_edge += 2;
    fork
      begin
        while (vif.core_cycle < release_edge) @(posedge vif.orx_clk);
        if (`CHECK(vif.core_cycle != release_edge))
          fail($sformatf("stimulus: %s: orx reset released after edge %0d, planned %0d", what, vif.core_cycle,
                         release_edge));
        orx_hold_reset = 1'b0;
      end
      begin
        while (vif.core_cycle < release_edge + offset - 4) axi_step();
        axi_access(write, addr, data, resp, rdata);
        if (`CHECK(resp !== OKAY)) fail($sformatf("%s: access to 0x%03h answered %b", what, addr, resp));
        if (`CHECK(taken_edge != release_edge + offset))
          fail($sformatf("stimulus: %s: access taken at edge %0d, planned %0d", what, taken_edge, release_edge + offset));
      end
    join
  endtask

  // The link keeps sending through each orx reset, so the write side sees orx_valid in every cycle of
  // the flush. The CAPTURE command's perform edge is swept across the FIFO's restart in steps of four
  // core cycles, with the release kept at one phase of the solve_clk period. A second reset with a STATUS
  // read at the same offset gives FIFO_RUN and ALIGN_STALE at that perform edge. A capture whose command
  // was performed before the FIFO was reading or before its start set ALIGN_STALE must be invalid. Any
  // other must be valid and begin with link samples in order. The sweep must cross from the first kind
  // into the second.
  task test_restart_capture();
    localparam int FIRST = -8;
    localparam int TRIES = 16;
    localparam int HEAD_SAMPLES = 24;
    logic [31:0] st, v, probe;
    longint release_edge;
    int phase, first;
    int invalid_before = 0;
    int valid_after = 0;
    cint_t c [HEAD_SAMPLES];

    start_up();
    set_tones(6, 0.9, 0.2);
    set_path(0.95, 0.1);
    src_on = 1'b1;
    link_on = 1'b1;
    wait_cycles(600);
    expect_status(ST_FIFO_RUN, 1'b1, "link running");
    reg_write(A_ALIGN, 100);

    // release phase, and a first offset on an aclk edge
    @(posedge vif.orx_clk);
    phase = int'(vif.core_cycle % 4);
    axi_step();
    first = FIRST;
    if ((vif.core_cycle - phase - first) % 2 != 0) first++;

    for (int t = 0; t < TRIES; t++) begin
      int offset = first + 4 * t;
      string what = $sformatf("restart %0d, command %0d edges after the release", t, offset);
      bit started, valid;
      longint n0 = -1;
      longint last;

      restart_access(1'b0, A_STATUS, 32'h0, offset, phase, what, probe, release_edge);
      started = probe[ST_FIFO_RUN] === 1'b1 && probe[ST_ALIGN_STALE] === 1'b1;
      wait_cycles(200);
      restart_access(1'b1, A_CMD, CMD_CAPTURE, offset, phase, what, v, release_edge);
      wait_idle(20000);
      reg_read(A_STATUS, st);
      valid = st[ST_CAPTURE_VALID];
      $display("%s: STATUS 0x%02h, at the perform edge STATUS 0x%02h", what, st[7:0], probe[7:0]);
      if (`CHECK(st[ST_CAPTURED] !== 1'b1)) fail($sformatf("%s: STATUS 0x%02h after the capture", what, st[7:0]));
      if (!started) begin
        if (`CHECK(valid !== 1'b0))
          fail($sformatf("%s: capture valid, its command was performed before the FIFO's start was reported", what));
        else if (valid_after == 0) invalid_before++;
      end else begin
        if (`CHECK(valid !== 1'b1))
          fail($sformatf("%s: capture invalid, its command was performed after the FIFO's start", what));
        else valid_after++;
      end
      wait_cycles(200);
      if (valid !== 1'b1) continue;

      reg_write(A_CAP_ADDR, 13'h1000);
      for (int i = 0; i < HEAD_SAMPLES; i++) begin
        reg_read(A_CAP_DATA, v);
        c[i] = unpack_sample(v);
      end
      last = 2 * orx_words - HEAD_SAMPLES;
      for (longint n = last; n >= 0 && n > last - 40000 && n0 < 0; n--) begin
        bit same = 1'b1;
        for (int i = 0; i < HEAD_SAMPLES && same; i++) same = unpack_sample(y_rec[n + i]) == c[i];
        if (same) n0 = n;
      end
      if (`CHECK(n0 < 0))
        fail($sformatf("%s: coupler capture %s %s %s %s ... is not a run of link samples", what, cstr(c[0]),
                       cstr(c[1]), cstr(c[2]), cstr(c[3])));
    end

    $display("restart capture: %0d invalid captures before the FIFO's start was reported, %0d valid after it",
             invalid_before, valid_after);
    if (`CHECK(invalid_before == 0 || valid_after < 4))
      fail($sformatf("the sweep did not cross the restart: %0d invalid before the start was reported, %0d valid after",
                     invalid_before, valid_after));
    finish_test();
  endtask

  // Two tones of 0.95 peak put the largest diagonal above 2^30, so the solve scales by a shift of
  // one or more, which the other tests never reach. The second update follows a finished solve. Six
  // basis terms need three tones at full peak, because two leave the 6x6 system below its pivot floor.
  task test_high_level();
    int tones = (TAPS == 3) ? 3 : 2;
    real peak = (TAPS == 3) ? 1.0 : 0.95;
    start_up();
    prepare_link();
    set_tones(tones, peak, 0.2);
    wait_cycles(200);
    run_update("high level", RESULT_OK);
    check_shift("high level");
    set_tones(tones, peak, 0.2);
    wait_cycles(200);
    run_update("high level again", RESULT_OK);
    check_shift("high level again");
    finish_test();
  endtask

  // scaling shift of the solve that the model ran last, over its clear segments
  function int model_shift(int mask, output longint largest);
    int shift = 0;
    largest = 0;
    for (int i = 0; i < B; i++) begin
      longint diagonal = 0;
      for (int sg = 0; sg < SEG_COUNT; sg++)
        if (!mask[sg]) diagonal += model_gram[sg][r_entry(TAPS, i, i)][0];
      if (diagonal > largest) largest = diagonal;
    end
    while ((largest >>> shift) >= (64'sd1 <<< 30)) shift++;
    return shift;
  endfunction

  task check_shift(string what);
    longint largest;
    int shift = model_shift(clip_mask(TAPS, model_cpl), largest);
    $display("%s: largest diagonal %0d, scaling shift %0d", what, largest, shift);
    if (`CHECK(shift < 1)) fail($sformatf("stimulus: %s scales by a shift of %0d", what, shift));
  endtask

  // A solve that stops with RANGE in its read pass leaves its range flag set until the next solve
  // clears it. The solver's last edge after BUSY falls loads MIN_SEG, so a write in the first slot
  // after BUSY falls, above the count of clear segments, is what the next start sees first. The
  // update after MIN_SEG is lowered again must run as the model does. The slot is found from capture
  // ends, where a MIN_SEG write is refused until BUSY falls, and placed against the end of an update
  // that ended with RANGE in the same phase.
  task test_range_carry();
    localparam int HIGH_MIN_SEG = 17;
    cint_t gain;
    logic [1:0] resp;
    longint cmd_edge, irq_edge, span;
    int lead;
    update_setup_t setup;
    update_seen_t seen;

    start_up();
    prepare_link();
    busy_end_lead(lead);

    gain = inverse_gain();
    reg_write(A_GAIN, pack_pair(cint_t'{-gain.re, -gain.im}));
    wait_cycles(200);
    run_update("range, first", RESULT_RANGE);
    check_read_range("range, first");
    span = last_irq_edge - last_cmd_edge;

    reg_write(A_IRQ_STATUS, IRQ_ALL);
    snapshot(setup);
    bank_begin();
    issue_command(CMD_UPDATE, 1'b1, cmd_edge);
    fork
      wait_irq(80000, "range, second", irq_edge);
      write_taken_at(A_MIN_SEG, HIGH_MIN_SEG, cmd_edge + span - lead, "range, second", resp);
    join
    if (`CHECK(irq_edge - cmd_edge != span))
      fail($sformatf("stimulus: range, second: irq %0d core cycles after the command, the first %0d",
                     irq_edge - cmd_edge, span));
    if (`CHECK(resp !== OKAY))
      fail($sformatf("stimulus: MIN_SEG write %0d edges ahead of irq answered %b", lead, resp));
    expect_status(ST_BUSY, 1'b0, "range, second, after irq");
    read_results(1'b1, seen);
    finish_located("range, second", seen, setup, RESULT_RANGE, cmd_edge, irq_edge);
    check_read_range("range, second");
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    read_expect(A_MIN_SEG, HIGH_MIN_SEG, "MIN_SEG written as the update ended");

    reg_write(A_GAIN, pack_pair(gain));
    reg_write(A_MIN_SEG, MIN_SEG_RESET);
    wait_cycles(200);
    run_update("after RANGE and MIN_SEG", RESULT_OK);
    finish_test();
  endtask

  // Captures with a MIN_SEG write taken at aclk edges one solve_clk cycle apart, counted back from
  // the irq of CAPTURE_DONE; the first that is performed after BUSY falls gives the lead
  task busy_end_lead(output int lead);
    logic [1:0] resp;
    longint cmd_edge, irq_edge, span;
    bit refused = 1'b0;
    lead = -1;
    reg_write(A_IRQ_EN, cfg_irq_en | IRQ_CAPTURE_DONE);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
    issue_command(CMD_CAPTURE, 1'b1, cmd_edge);
    wait_irq(20000, "capture ahead of the MIN_SEG writes", irq_edge);
    span = irq_edge - cmd_edge;
    wait_idle(20000);
    for (int back = 12; back >= 0 && lead < 0; back -= 4) begin
      string what = $sformatf("MIN_SEG write %0d edges ahead of CAPTURE_DONE", back);
      reg_write(A_IRQ_STATUS, IRQ_ALL);
      issue_command(CMD_CAPTURE, 1'b1, cmd_edge);
      fork
        wait_irq(20000, what, irq_edge);
        write_taken_at(A_MIN_SEG, cfg_min_seg, cmd_edge + span - back, what, resp);
      join
      wait_idle(20000);
      if (`CHECK(irq_edge - cmd_edge != span))
        fail($sformatf("stimulus: %s: irq %0d core cycles after the command, before %0d", what,
                       irq_edge - cmd_edge, span));
      if (resp === OKAY) begin
        if (refused) lead = back;
      end else if (`CHECK(resp !== 2'b10)) begin
        fail($sformatf("%s answered %b", what, resp));
      end else begin
        refused = 1'b1;
      end
    end
    $display("a MIN_SEG write taken %0d edges ahead of irq is the first performed after BUSY falls", lead);
    if (`CHECK(lead < 0)) fail("stimulus: no MIN_SEG write was refused and then taken around the end of a capture");
    reg_write(A_IRQ_EN, cfg_irq_en & ~IRQ_CAPTURE_DONE);
    reg_write(A_IRQ_STATUS, IRQ_ALL);
  endtask

  // the model's RANGE must come from p'' in the read pass, ahead of the factorization
  task check_read_range(string what);
    int mask = clip_mask(TAPS, model_cpl);
    longint largest;
    int shift = model_shift(mask, largest);
    bit saturated = 1'b0;
    for (int i = 0; i < B; i++)
      for (int q = 0; q < 2; q++) begin
        longint total = 0;
        for (int sg = 0; sg < SEG_COUNT; sg++)
          if (!mask[sg]) total += model_gram[sg][p_entry(TAPS, i)][q];
        total = total >>> (shift + 3);
        if (total > 64'sd2147483647 || total < -64'sd2147483648) saturated = 1'b1;
      end
    if (`CHECK(!saturated)) fail($sformatf("stimulus: %s: no p'' entry saturates", what));
  endtask

  // GAIN 2.5% above the inverse of the path, on six tones of half-scale peak, leaves d with a linear
  // error that the fit loads onto the fifth-order terms. The quotient w(TAPS) of step 5 then saturates
  // and the update must stop with RANGE, although the back substitution would bring every coefficient
  // back within 32 bits. A solve that went on past the saturated quotient ends with COEF.
  task test_divide_range();
    cint_t gain;
    start_up();
    prepare_link();
    set_tones(6, 0.5, 0.2);
    gain = inverse_gain();
    reg_write(A_GAIN, pack_pair(cint_t'{round_int(gain.re * 1.025), round_int(gain.im * 1.025)}));
    wait_cycles(200);
    run_update("divide range", RESULT_RANGE);
    check_divide_range("divide range");
    finish_test();
  endtask

  // the model's RANGE must come from a quotient of step 5
  task check_divide_range(string what);
    cint_t coef [MAX_B];
    int code, n_seg, step;
    code = solve_steps(TAPS, model_gram, clip_mask(TAPS, model_cpl), cfg_min_seg, cfg_pivot, coef, n_seg, step);
    if (`CHECK(code != RESULT_RANGE || step != 5))
      fail($sformatf("stimulus: %s: the model's solve ends with %s in step %0d, not with RANGE in step 5", what,
                     result_name(code), step));
  endtask

  task run();
    int seed;
    real watchdog_us = 500.0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6782;
    if (!$value$plusargs("test=%s", test_name)) test_name = "back_to_back";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) << 24);
    foreach (test_name[i]) rng_state = rng_state * 31 + test_name[i];
    if (rng_state == 0) rng_state = 1;

    foreach (air_rec[t]) air_rec[t] = 32'h0;
    chk_model = new(TAPS);
    config_defaults();
    begin
      cint_t zero [MAX_B];
      foreach (zero[k]) zero[k] = '{0, 0};
      add_bank(zero, 1'b0);
    end
    foreach (k_issue[p]) begin
      k_issue[p] = 0;
      k_issue_known[p] = 1'b0;
    end

    vif.period_ns = period_ns;
    vif.orx_phase_ns = (0.1 + 1.8 * rnd_real()) * period_ns;
    $display("test %s, seed %0d, core_clk %0.4f ns, orx phase %0.3f ns", test_name, seed, period_ns, vif.orx_phase_ns);
    vif.clocks_on = 1'b1;
    fork
      tx_engine();
      orx_engine();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "back_to_back":   test_back_to_back();
      "after_segments": test_after_segments();
      "idle_reload":    test_idle_reload();
      "idle_fifo":      test_idle_fifo();
      "max_delay":      test_max_delay();
      "restart_capture": test_restart_capture();
      "high_level":     test_high_level();
      "range_carry":    test_range_carry();
      "divide_range":   test_divide_range();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask
endclass

module pimd_gate_tb;
  pimd_gate_if bus ();
  pimd_gate_out_if outs ();

  pimd dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .tx_in_valid   (bus.tx_in_valid),
    .tx_in_ready   (outs.tx_in_ready),
    .tx_in_i       (bus.tx_in_i),
    .tx_in_q       (bus.tx_in_q),
    .tx_out_valid  (outs.tx_out_valid),
    .tx_out_ready  (bus.tx_out_ready),
    .tx_out_i      (outs.tx_out_i),
    .tx_out_q      (outs.tx_out_q),
    .orx_clk       (bus.orx_clk),
    .orx_rst_n     (bus.orx_rst_n),
    .orx_valid     (bus.orx_valid),
    .orx_data      (bus.orx_data),
    .aclk          (bus.aclk),
    .s_axi_aresetn (bus.s_axi_aresetn),
    .s_axi_awaddr  (bus.s_axi_awaddr),
    .s_axi_awvalid (bus.s_axi_awvalid),
    .s_axi_awready (outs.s_axi_awready),
    .s_axi_wdata   (bus.s_axi_wdata),
    .s_axi_wstrb   (bus.s_axi_wstrb),
    .s_axi_wvalid  (bus.s_axi_wvalid),
    .s_axi_wready  (outs.s_axi_wready),
    .s_axi_bresp   (outs.s_axi_bresp),
    .s_axi_bvalid  (outs.s_axi_bvalid),
    .s_axi_bready  (bus.s_axi_bready),
    .s_axi_araddr  (bus.s_axi_araddr),
    .s_axi_arvalid (bus.s_axi_arvalid),
    .s_axi_arready (outs.s_axi_arready),
    .s_axi_rdata   (outs.s_axi_rdata),
    .s_axi_rresp   (outs.s_axi_rresp),
    .s_axi_rvalid  (outs.s_axi_rvalid),
    .s_axi_rready  (bus.s_axi_rready),
    .irq           (outs.irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (outs.scan_out)
  );

  // aclk toggles on every core_clk rising edge, so it rises on every second one
  initial begin
    wait (bus.clocks_on);
    forever begin
      #(bus.period_ns / 2.0);
      bus.core_cycle++;
      bus.core_clk = 1'b1;
      bus.aclk = ~bus.aclk;
      #(bus.period_ns / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  initial begin
    wait (bus.clocks_on);
    #(bus.orx_phase_ns);
    forever begin
      bus.orx_clk = 1'b1;
      #(bus.period_ns);
      bus.orx_clk = 1'b0;
      #(bus.period_ns);
    end
  end

  initial begin
    pimd_gate_bench bench;
    bench = new(bus, outs);
    bench.run();
  end
endmodule
