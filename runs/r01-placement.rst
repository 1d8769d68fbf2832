==============================
r01 and r02: first placement
==============================

The first full netlist (TAPS 2, 55,078 cells after synthesis, 9,059 flops) was taken through the
floorplan, power grid, scan swap, scan stitching and timing-driven global placement at commit 08c72ea.
The core is 238.032 by 170.100 um (40,489 um2, 1.40:1), sized from 7,796 um2 of synthesized cells by the
growth factors of the plan. Utilization after placement is 52.8%, before the clock tree.

r01 placed with repair_design only. core_clk missed setup by 148 ps, with 165 failing endpoints:

.. code-block:: text

   Startpoint: u_injector/u_basis/t3_i_6[1]$_SDFF_PP0_
   Endpoint: u_injector/product_cs_8[60]$_SDFF_PP0_
        3   18.51  204.75   82.30  155.93 ^ rebuffer1228/Y (INVx1_ASAP7_75t_SL)
       25   26.44   87.31   77.38  233.31 ^ rebuffer1229/Y (BUFx4_ASAP7_75t_SL)
        7   13.43  109.72  131.56  364.87 ^ load_slew7393/Y (BUFx2_ASAP7_75t_R)
                                 -148.04   slack (VIOLATED)

The basis term t3 feeds about 25 Booth row selects of the products. With the injector held to the north
band, its product stage is spread along about 200 um of the edge, so the net spends almost 300 ps in
buffers before it reaches the first adder. The logic of the stage itself is the 575 ps found in block
synthesis.

r02 added timing repair (sizing and buffering) to the placement stage before legalisation, on the same
database. It cleared every clock with 14% of the cells in SLVT:

.. list-table::
   :header-rows: 1

   * - clock
     - r01 slack (ps)
     - r02 slack (ps)
   * - core_clk
     - -148.0
     - +29.4
   * - train_clk
     - -4.6
     - +41.2
   * - solve_clk
     - +216.5
     - +115.8
   * - aclk
     - +159.8
     - +254.8
   * - orx_clk
     - +129.5
     - +175.5

The placement stage keeps the repair. Slack is on placement wires with ideal clocks; hold was not
reported.
