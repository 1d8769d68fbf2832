=================================================
r08: outline, setup at placement, power grid, ECO
=================================================

r08 is the first layout on the outline for 56% (core 235.872 x 168.480 um, die 41,505 um2) and on the
netlist of the frozen RTL (54,796 cells). It was built at the commits from 20e25fe to 0fa3db4 and is the
database of sign-off run s05.

.. image:: ../doc/pimd_layout.png
   :width: 480
   :alt: routed layout of r08, the same database as s06 and s07

Setup at placement
==================

On the frozen netlist, placement ended at -152.5 ps on core_clk (r07), and global routing cost another
100 ps. The worst path in r07 ran from an injector history register through an inverter (``_070369_``)
to a Booth row select and the product stage:

.. code-block:: text

   u_injector/g_history.history[17]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   134.50  134.50 ^
   _070369_/Y (INVx1_ASAP7_75t_SL)                                          77.90  212.40 v
   ...
   u_injector/product_cs_8[114]$_SDFF_PP0_/D                                       879.90 ^
   -152.47   slack (VIOLATED)

The placement stage's own repair had reached +19.8 ps before legalisation. Legalisation then moved 948
cells by more than 5 um, up to 119.7 um, and ``_070369_`` by 47 um, from (155.9, 97.6) to (156.1,
144.7). Every one of these cells was a member of the north band region: the floorplan script had put each
cell that feeds an injector or register-block register into the region, and those cells that also feed
the transmit capture row were placed by global placement beside that row, outside the band.
Legalisation pulled them into the band. A second repair on the legalised database recovered +25.8 ps
with no cell moving more than 10 um, which located the loss in legalisation and not in the logic depth.

The region was removed (commit 20e25fe). The band's height still follows the share of the logic that the
north units hold, and the injector still lies along the north edge between the transmit pins, because
its connections put it there. The same commit lets repair resize scan flops (SDFHx1 to x4), since the
worst start point was an SDFHx1 with 8.8 fF of load.

.. list-table::
   :header-rows: 1

   * - core_clk setup at SS (ps)
     - r07
     - r08
   * - placement, ideal clocks, after legalisation
     - -152.5
     - 0.0 (worst endpoint +10.4)
   * - largest legalisation move
     - 119.7 um
     - 17.5 um
   * - clock-tree stage, after its repair
     - +30.0
     - +15.1
   * - global routing, before its repair
     - -249
     - +10.5
   * - routed, extracted
     - -3.8
     - +15.3
   * - global-route overflow at the end
     - 0
     - 0

The worst 20 core_clk endpoints at placement of r08 are all in the product stage
(``u_injector/product_cs_8``), from +10.4 to +28.1 ps. No RTL change was needed: the registered copies of
the basis terms and the split of the product stage were not made, and the injector latency stays 12.

Power grid
==========

s04 measured 8.85% on VDD (62 mV at the centre of register file u_gram[0]) and 6.28% on VSS (43.9 mV at
the east end of the injector). The voltage maps of s04 showed three causes: cells beyond the last M9 strap
of a net (up to 30 um from the east edge), the M5 straps and their single-cut via stacks, which carried up
to 0.1 mA each at 10.8 um pitch, and the register files, whose whole current entered the grid at the
middle of the macro and ran along one M6 strap for 8.6 um to the next M7 strap of its net.

Each grid below was tried by taking the routed database of s04, replacing its power grid and running the
IR step that s04 had generated (its instance powers, resistances and M9 sources) on the result. The
derivation of the chosen grid is in ``doc/plan.rst`` (Power grid).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - s04 grid: M5 0.12 um every 10.8, M8 and M9 every 43.2
     - 9.15%
     - 6.28%
   * - M8 and M9 every 21.6 um, from the core edges
     - 5.33%
     - 4.12%
   * - M8 and M9 every 10.8 um
     - 4.09%
     - 3.82%
   * - and M5 0.312 um wide
     - 4.07%
     - 3.00%
   * - and M5 every 5.4 um at 0.216 um
     - 2.99%
     - 1.99%
   * - and M5, M6, M7 straps over each register file to M8 (chosen)
     - 1.45%
     - 1.99%
   * - the same with M5 0.12 um every 5.4 um
     - 1.72%
     - 2.36%

The chosen grid takes more M5 tracks than before (two straps of 0.216 um every 5.4 um). Global routing
of r08 still ended with no overflow, and its signal wires use 8.4% of the M5 capacity that is left.

ECO stage
=========

The ECO stage (commit 0fa3db4) was first run on the routed database of s04. Its timer found the two slew
misses of s04 (0.331 and 0.328 ns at the slow corner) and mended them with 6 buffers and 6 resized cells
and 27 rerouted nets; the sign-off's slack and electrical checks on that result gave a worst slew of
0.2724 ns and setup of +16.2 ps. On r08 the stage found no pin over its limits and no endpoint under its
setup margin of 5 ps, so it wrote the routed database unchanged.

Hold at the divided trees
=========================

The divider flops add their clock-to-output to the train_clk and solve_clk trees, so those registers are
clocked later than the core_clk registers that launch into them, which is where hold is most exposed at
FF. The crossing report (``doc/crossings.rst``, from the r08 database) gives the worst register-to-register
hold path of each pair at FF; the gap is the late capture arrival less the early launch arrival. The clock
script's largest launch-and-capture gap over all register pairs of each clock pair is given beside it (slow
corner, own clock script on the routed database of r08, limit 80 ps).

.. list-table::
   :header-rows: 1

   * - launch to capture
     - hold FF, func (ps)
     - gap, func (ps)
     - hold FF, shift (ps)
     - clock script gap (ps)
   * - core_clk to train_clk
     - +34.2
     - +42.1
     - +57.6
     - 36.3
   * - train_clk to core_clk
     - +76.4
     - +15.9
     - +57.4
     - 35.9
   * - core_clk to solve_clk
     - +38.7
     - +53.2
     - +63.3
     - 49.8
   * - solve_clk to core_clk
     - +73.7
     - +9.7
     - +53.5
     - 51.5
   * - core_clk to aclk
     - +69.9
     - +23.1
     - +53.8
     - 7.8
   * - aclk to core_clk
     - +41.0
     - +29.3
     - +56.1
     - 8.1

Not checked here
================

The grid experiments ran the IR step alone, not the whole sign-off, on a database whose signal wires
were not rerouted for the new grid. The sign-off's own figures for r08 are those of s05.
