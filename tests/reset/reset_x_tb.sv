`timescale 1ns/1ps

module reset_x_tb;
  localparam real CORE_PERIOD_NS = 0.6782;
  localparam real ORX_PERIOD_NS = 1.3568;
  localparam real ORX_PHASE_NS = 0.317;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 400;
  localparam int SHOWN_UNKNOWNS = 8;
  localparam int OUTPUTS = 8;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b1;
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
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pimd dut (.*);

  // aclk rises with every second core_clk edge, orx_clk runs free
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      aclk = ~aclk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(ORX_PHASE_NS);
    forever #(ORX_PERIOD_NS / 2.0) orx_clk = ~orx_clk;
  end

  wire [OUTPUTS-1:0] controls = {tx_in_ready, tx_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                 s_axi_arready, s_axi_rvalid, irq};
  string names [OUTPUTS] = '{"tx_in_ready", "tx_out_valid", "s_axi_awready", "s_axi_wready",
                              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"};
  int unknown [OUTPUTS];

  // +hold_off=NAME leaves that reset released from the start, to show what the check catches
  string hold_off;

  initial begin
    int total;
    int shown;
    int bit_index;

    if (!$value$plusargs("hold_off=%s", hold_off))
      hold_off = "";
    if (hold_off == "s_axi_aresetn")
      s_axi_aresetn = 1'b1;
    else if (hold_off == "core_rst_n")
      core_rst_n = 1'b1;
    else if (hold_off == "orx_rst_n")
      orx_rst_n = 1'b1;
    else if (hold_off != "")
      $fatal(1, "no reset %s", hold_off);

    // all three resets with the clocks running, released away from their own clock edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge aclk);
    s_axi_aresetn = 1'b1;
    @(negedge orx_clk);
    orx_rst_n = 1'b1;

    total = 0;
    shown = 0;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int k = 0; k < OUTPUTS; k++) begin
        bit_index = OUTPUTS - 1 - k;
        if ($isunknown(controls[bit_index])) begin
          unknown[k]++;
          total++;
          if (shown < SHOWN_UNKNOWNS) begin
            $display("miss: %s is %b in cycle %0d after reset", names[k], controls[bit_index], cycle);
            shown++;
          end
        end
      end
    end

    for (int k = 0; k < OUTPUTS; k++) begin
      $display("FIGURE %s_unknown_cycles %0d", names[k], unknown[k]);
    end
    $display("FIGURE cycles_checked %0d", CHECK_CYCLES);
    $display("FIGURE unknown_samples %0d", total);
    if (total > 0) begin
      $display("RESET_X FAIL");
      $fatal(1, "%0d unknown control outputs after reset", total);
    end
    $display("RESET_X PASS");
    $finish;
  end

endmodule
