// Simulation models of the ASAP7 cells that the wrappers instantiate by name

/* verilator lint_off DECLFILENAME */

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

// latch is transparent while CLK is low
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;
endmodule

/* verilator lint_on DECLFILENAME */
