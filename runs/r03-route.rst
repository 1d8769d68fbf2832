=================================
r03: clock trees, routing and GDS
=================================

r03 took the placement of r02's flow through the clock tree, post-tree repair, routing, fill and GDS, at
commit bc6a82a (the cell-naming fix of the clock root came after it, see below). The whole flow from
floorplan to GDS takes under five minutes on eight threads: placement 20 s, clock tree 146 s, routing
68 s, fill and GDS 16 s, with a peak of 3.5 GB.

Clock tree
==========

The first trees reached about 440 ps on train_clk. The divider flops had come out of the scan swap as
RVT scan flops with RVT inverters, about 50 um from their clock muxes. The clock-tree stage now upsizes
the divider flops, clocks them straight from the core_clk pin, places the train_clk mux part of the way
towards its registers and pads core_clk, aclk and orx_clk at their roots to the divided trees. The SRAMs
get trees of their own, padded to their registers' mean arrival. Figures of the project's clock script
on the routed database (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk max / skew
     - train_clk max / skew
     - solve_clk max / skew
     - aclk max / skew
     - worst launch and capture gap
   * - slow
     - 328 / 24
     - 379 / 26
     - 382 / 12
     - 325 / 12
     - 63
   * - fast
     - 204 / 30
     - 216 / 19
     - 216 / 8
     - 188 / 10
     - 30

Limits are 350 (core_clk, aclk) and 420 (train_clk, solve_clk) for insertion and 80 for skew and gaps.
Arrivals are the midpoint of the early and late arrival under the 5% derates, as the sign-off takes the
mean arrival for port budgets.

Routing
=======

Global routing left no gcell edge short of tracks, although 1,383 edges exceed the adjusted capacity of
0.25, mostly along the lower edge of the north band above the transmit capture row. Detailed routing
ended with 0 violations. Without a temporary M5 keep-out strip along the register files' pin edges the
router stopped at 743 markers. Slack after routing, with parasitics read back from SPEF (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - core_clk
     - +28.6
     - +62.5
     - +199.5
     - +31.4
   * - train_clk
     - +87.6
     - +74.4
     - +487.2
     - +29.0
   * - solve_clk
     - +396.7
     - +68.9
     - +567.7
     - +26.8
   * - aclk
     - +95.5
     - +109.1
     - +427.9
     - +45.2
   * - orx_clk
     - +318.6
     - +78.5
     - +587.9
     - +31.1

A partial sign-off run on this database (slack, clocks and electrical) passed all 65 items. The first
whole sign-off run stopped in the netlist reader: the clock-root buffers of the clock-tree stage had the
same names as their output nets (``clock_scan_leg``), which the written netlist can't hold. The nets now
take a ``_net`` suffix.

Utilization of the routed design is 55.0% (cells 9,694 um2, taps 181 um2, macros 12,359 um2 over a core
of 40,425 um2). The core was sized with growth factors of 1.12 and 1.16 from synthesis; the routed run
grew the cell area by 1.24 from the synthesized 7,796 um2. The outline for 56% is given in the plan.
