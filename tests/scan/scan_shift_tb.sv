`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int SHOWN_MISSES = 4;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b0;
  logic [15:0] tx_out_i;
  logic [15:0] tx_out_q;
  logic        orx_clk = 1'b0;
  logic        orx_rst_n = 1'b0;
  logic        orx_valid = 1'b0;
  logic [63:0] orx_data = '0;
  logic        aclk = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pimd dut (.*);

  // shift clock on the core_clk pin; aclk and orx_clk stay low, every clock root selects core_clk
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  int length [CHAINS];
  bit inverts [CHAINS];
  int checked [CHAINS];
  int misses [CHAINS];

  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] mix;
    mix = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int flops;
    int parity;
    int latches;
    int found;
    found = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "can't open %s", path);
    while ($fscanf(handle, "%d %d %d %d\n", chain, flops, parity, latches) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "bad chain line: %0d %0d", chain, flops);
      length[chain] = flops;
      inverts[chain] = parity[0];
      found++;
    end
    $fclose(handle);
    if (found != CHAINS)
      $fatal(1, "%0d chains in %s, %0d expected", found, path, CHAINS);
  endtask

  initial begin
    int longest;
    int cycles;
    int total_misses;
    bit expected;

    read_chains();
    longest = 0;
    total_misses = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + PATTERN_BITS - 1;

    // bit c enters before rising edge c and leaves after edge c + length - 1
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        expected = pattern_bit(chain, cycle - length[chain] + 1) ^ inverts[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < SHOWN_MISSES)
            $display("miss: chain %0d bit %0d: scan_out %b, expected %b", chain,
                     cycle - length[chain] + 1, scan_out[chain], expected);
          misses[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE chain_%0d_length %0d", chain, length[chain]);
      $display("FIGURE chain_%0d_bits_checked %0d", chain, checked[chain]);
      $display("FIGURE chain_%0d_misses %0d", chain, misses[chain]);
      total_misses += misses[chain];
    end
    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE scan_misses %0d", total_misses);
    if (total_misses > 0) begin
      $display("SCAN_SHIFT FAIL");
      $fatal(1, "%0d scan bits missed", total_misses);
    end
    $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
