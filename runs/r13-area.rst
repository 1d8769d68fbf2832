=====================================================
r13: release 1.4, area recovery at a smaller outline
=====================================================

Release 1.4 lays out release 1.3's function again at the outline of 56% utilization (the plan's section
"Release 1.4: area recovery at the outline of 56% utilization", findings A1 to A5). Release 1.3's RTL
and bench patches are merged into ``rtl/`` and ``tests/tb/`` (commit 997290f, the bench byte for byte the
locked one), and no RTL changes beyond the merge. The outline, the pin table, the M8 offset and the
placement of the spares are new; every other setting of the flow is release 1.2's.

.. image:: ../doc/pimd_area_layout.png
   :width: 480
   :alt: routed layout of release 1.4, clock gates in red, spare cells in blue

Merged sources
==============

On the merged sources, s37 (``signoff run signoff/pimd.toml --only lock,design,bench``) passed lock 3 of
3, design 14 of 14 and bench 17 of 17, with latency 12, one sample per cycle and an update of 6,852
solve_clk cycles. s38 (``--only mutants,coverage``) passed coverage at 98.6% of lines and 97.4% of
branches and the mutants at 29 of 30 (19 of 20 in control logic). The survivors are release 1.2's
mutants 2 and 95, which are invisible at the ports (``runs/r11-gates.rst``).

Where the shrink is taken
=========================

Release 1.2's sources (commit 5188db5) were rebuilt in this session to GDS in 5 minutes 50 seconds, and
``make maps`` measured its routed database before fill: cell density in 5 um bins and the demand of a
fresh global route over the flow's layers. The global route has no overflow anywhere.

.. list-table::
   :header-rows: 1

   * - region of release 1.2
     - cell density, mean and 90th percentile
     - routing demand, mean and 90th percentile
   * - injector's band
     - 47%, 77%
     - 52%, 74%
   * - east of the transmit capture row
     - 6%, 12%
     - 37%, 51%
   * - coefficient gap west of the transmit capture row
     - 2%, 2%
     - 37%, 51%
   * - middle band, west, centre and east thirds
     - 53%, 56% and 52%
     - 64%, 63% and 55%
   * - between the coupler capture pairs
     - 49%, 76%
     - 59%, 75%
   * - whole core
     - 50%, 84%
     - 64%, 89%

.. image:: r13-area/release12_density.png
   :width: 420
   :alt: cell density of release 1.2's routed design

.. image:: r13-area/release12_demand.png
   :width: 420
   :alt: routing demand of release 1.2's routed design

The coefficient gap is kept for the coefficient bus. The width therefore comes out of the span east of
the transmit capture row (6% dense) and out of the span between the coupler capture pairs, and the
height out of the middle band, as the plan's section Outline derives: core 233.820 x 166.860 um (618
rows), die 238.140 x 171.180 um, 40,765 um2.

First layout at the new outline (s34)
=====================================

Commit 5259288 placed the units differently from release 1.2's layout. The global placer filled the
coefficient gap with solver logic and moved the injector out of its band into the corner east of the
transmit capture row. Mean places of the units' registers, in um:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2 (rebuilt)
     - s34
     - s35
   * - u_injector
     - 120.3, 157.7
     - 213.4, 121.6
     - 121.0, 155.9
   * - u_solver
     - 70.3, 85.3
     - 38.6, 101.6
     - 85.2, 80.0
   * - u_orx_fifo
     - 204.5, 56.8
     - 121.9, 16.9
     - 206.6, 55.9
   * - u_train
     - 139.5, 55.7
     - 127.3, 70.7
     - 141.6, 56.6

The routed design of s34 met setup at the route stage (+24.9 ps on core_clk at SS) and routed clean, but
the clock script failed it: the solver's registers, spread over the gap, lengthened the solve_clk tree
to 391 to 404 ps, and the arrival gap between solve_clk and core_clk reached 89.3 ps against 80.
Its utilization, 55.95%, was also just under the band of 56.0% to 56.5%.

Four placement runs in a scratch copy of the flow found the cause. The new netlist at release 1.3's
outline and pins placed the units in their bands as before (injector at 120.4, 155.9). At the new outline
with the transmit capture row at release 1.2's height (101.52 um) the injector still moved east (183.9,
127.8). With a soft placement blockage over the coefficient gap, at the new outline, the units came back
to their bands (injector 121.0, 155.9); a hard blockage there had stopped detailed placement, since
the row-end and tap cells lie under it. The gap is thus what the placer used at the smaller outline,
and the blockage keeps it for the coefficient bus, as the plan's Floorplan reserves it.

Layout with the gap blocked (s35) and its sign-off (s36)
========================================================

Commit 47478c0 adds the blockage. The routed design of s35 uses 21,923 um2 (9,388.7 um2 of cells, 175.0
um2 of taps, 12,359.4 um2 of macros), which is 56.19% of the core, so the outline is kept. The global
route ends with no overflow and the router with no violation. The maps of s35:

.. list-table::
   :header-rows: 1

   * - region of s35
     - cell density, mean and 90th percentile
     - routing demand, mean and 90th percentile
   * - injector's band
     - 47%, 78%
     - 52%, 72%
   * - east of the transmit capture row
     - 12%, 32%
     - 39%, 51%
   * - coefficient gap west of the transmit capture row
     - 2%, 2%
     - 37%, 51%
   * - middle band, west, centre and east thirds
     - 55%, 59% and 55%
     - 64%, 64% and 56%
   * - between the coupler capture pairs
     - 50%, 76%
     - 58%, 75%

.. image:: r13-area/s35_density.png
   :width: 420
   :alt: cell density of release 1.4's routed design, run s35

.. image:: r13-area/s35_demand.png
   :width: 420
   :alt: routing demand of release 1.4's routed design, run s35

``signoff run signoff/pimd.toml -j 8`` on the database of s35 (s36, 58 minutes) gave **SIGNOFF PASS**
with 29 checks, the die goal of 40,950 um2 and the power goal of 81.9 mW included. The own checks passed 5
of 5, the clock script passed, and ``make gate_activity gate_reach`` passed. ``make handoff`` built every
view and passed 10 of 10 read-back checks, and ``make check_pins`` found the LEF's 280 signal pins equal to
release 1.4's table and, in side, order, layer and size, to release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (s32)
     - release 1.4 (s36, and the clock script on s35)
   * - setup, func, SS
     - +16.8 ps
     - +31.1 ps (u_injector/u_basis e2_2[7] to square_sum_3[12])
   * - hold, func, FF
     - +17.3 ps
     - +17.8 ps
   * - hold, shift, FF
     - +11.8 ps
     - +11.6 ps (u_train/u_basis/a_1[1] to the scan input of u_train/tx_2[18])
   * - power at TT on the workload
     - 80.51 mW
     - 80.60 mW
   * - static IR drop, VDD and VSS
     - 1.11%, 1.15%
     - 1.12%, 1.02%
   * - core_clk insertion, SS
     - 318.4 ps
     - 302.8 to 321.1 ps
   * - train_clk and solve_clk insertion, SS
     - 372.6 and 392.1 ps
     - 372.0 to 407.5 and 357.3 to 374.4 ps
   * - largest skew in a domain
     - 20.7 ps (orx_clk)
     - 35.6 ps (train_clk)
   * - largest launch-to-capture gap
     - 73.3 ps (solve_clk to core_clk)
     - 76.9 ps (core_clk to train_clk)
   * - cells, buffers and ties aside
     - 54,267
     - 54,267
   * - cell area
     - 9,410 um2
     - 9,389 um2

Setup at SS rises because release 1.3's worst path, on the injector's active bank, lost 2.4 ps to the
wires that its metal-only change rerouted beside it, and the new layout's worst path lies elsewhere in
the injector at +31.1 ps. Shift hold falls by 0.2 ps. The flow repairs hold to 12 ps against its own
extraction, and the sign-off reads the same scan link 0.4 ps short of that, as it did for releases 1.2
(+12.0) and 1.3 (+11.8). The margin of 12 ps stays.

The gap grew by 3.6 ps, and train_clk insertion by 35 ps at its latest register. The clock path to a
register behind u_capture_gate (u_capture/orx_wait[0]) shows where, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (rebuilt)
     - s35
   * - core_clk pin to the divider's clock pin
     - 51.9
     - 54.3
   * - divider, clock to QN
     - 67.2
     - 67.5
   * - divider's inverter
     - 9.8 (1.0 fF)
     - 24.6 (9.7 fF)
   * - train mux
     - 45.2
     - 36.0
   * - buffers to the clock gate
     - 43.2 (one, 8 loads)
     - 54.7 (two, 1 and 5 loads)
   * - clock gate and its subtree
     - 118.5
     - 116.4
   * - register clock pin, after the core_clk edge
     - 335.8
     - 353.5

Two changes add up. The inverter after the divider drove 9.7 fF in place of 1.0 fF. The clock tree
stage splits the data loads of the dividers' outputs behind a buffer of their own, so that the divided
trees start from a light net, but that buffer was not kept through the setup repair after the tree, which
removed it and hung a remapped gate (``remap9590``) on the net into the train mux. In release 1.2 the
repair had left it in place. Second, the tree builder put the train_clk tree's root buffer beside the
mux and a second buffer at the middle of the tree, one level more than release 1.2's tree.

Split buffers kept (s41)
========================

Commit c3327fa keeps the split buffers dont_touch with the rest of the clock network through the
repairs. The routed design of s41 has train_clk at 351.1 to 385.7 ps (372.0 to 407.5 in s35), and the
largest gap falls to 62.2 ps, between solve_clk and core_clk. It uses 21,904 um2 (9,369.5 um2 of cells),
56.14% of the core; the router ends with no violation and the global route with no overflow.

.. list-table::
   :header-rows: 1

   * - gap at SS, ps
     - release 1.3 (s32)
     - s35
     - s41
   * - core_clk to train_clk
     -
     - 76.9
     - 58.0
   * - train_clk to core_clk
     -
     - 75.9
     - 57.0
   * - core_clk to solve_clk
     -
     - 58.6
     - 60.4
   * - solve_clk to core_clk
     - 73.3
     - 58.2
     - 62.2

Port nets kept (s42, s46)
=========================

The clean-checkout run s42 (``make signoff SIGNOFF_FLAGS=--record`` of c3327fa, 74 minutes) rebuilt the
layout of s41 to the same DEF and passed 26 of the sign-off's 27 checks, the own checks (5 of 5), the
clock script and the gate checks. It failed electrical:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_out_ready

The clock tree stage buffers every port, and in s41 its hold repair put two hold buffers between
tx_out_ready and its buffer. The setup repair of the route stage then hung the gate ``_069757_``
straight on the port's net, ahead of them. Commit b985965 keeps the 268 nets between the ports and their
buffers (clock ports and nets with several loads aside) dont_touch from the clock tree stage on, so that
later buffers go behind the port buffer. The layout s46 has every signal port on a buffer, setup at the
route stage of +63.8 ps at SS, the largest gap 61.0 ps, 21,983 um2 of used area (56.35%) and no router
violation. On its routed database, with the flow's extraction at SS, the bank swap's clock-gate enable
has +425 ps, the paths from the active bank's 96 registers to the products +105 ps, and the capture
macros' inputs at least +783 ps; the floorplan was judged on these, on the global route's overflow (none
after its repair passes) and on the setup at the route stage, and no picture of those buses alone was
made.

Release sign-off (s47)
======================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b985965 (s47, 67 minutes) rebuilt the
layout of s46 to the same DEF and gave **SIGNOFF PASS** with 28 checks, the die goal of 40,950 um2 and the
power goal of 81.9 mW included. The own checks passed 5 of 5, the clock script passed, and the gate
activity and reach checks passed; make ended with status 0. ``make handoff`` on the same database (s46)
passed 10 of 10 read-back checks and ``make check_pins`` 280 pins.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS pimd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed
   CLOCKS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (s32)
     - release 1.4 (s47)
   * - setup, func, SS
     - +16.8 ps
     - +68.6 ps (u_regs/xfer_addr[5] to xfer_rdata[14])
   * - setup, func, FF
     - +256.5 ps
     - +275.4 ps
   * - hold, func, FF
     - +17.3 ps
     - +15.8 ps
   * - hold, shift, FF
     - +11.8 ps
     - +10.3 ps (u_capture/half_sample[12] to the scan input of pack_word[41])
   * - power at TT on the workload
     - 80.51 mW
     - 81.13 mW
   * - static IR drop, VDD and VSS
     - 1.11%, 1.15%
     - 1.12%, 1.02%
   * - core_clk and aclk insertion, SS
     - 318.4 and 314.7 ps
     - 320.9 and 315.3 ps
   * - train_clk and solve_clk insertion, SS
     - 372.6 and 392.1 ps
     - 385.0 and 374.8 ps
   * - largest skew in a domain
     - 20.7 ps (orx_clk)
     - 34.7 ps (train_clk)
   * - largest launch-to-capture gap
     - 73.3 ps (solve_clk to core_clk)
     - 61.0 ps (solve_clk to core_clk)
   * - SLVT share
     - 8.0%
     - 17.9%
   * - hold buffers
     - 3,842
     - 3,960
   * - cell area, utilization
     - 9,410 um2, 55.23%
     - 9,449 um2, 56.35%
   * - die
     - 41,505 um2
     - 40,765 um2

Three figures fall against release 1.3, each for a cause in the repairs:

- Shift hold falls by 1.5 ps to +10.3 ps, on a scan link of the capture unit. The flow repairs hold to
  12 ps against its own extraction (``route_hold_margin``), and the sign-off's extraction reads such links
  up to 1.7 ps shorter, as it read releases 1.2 (+12.0) and 1.3 (+11.8) 0.2 ps short. The margin stays
  12 ps.
- Power rises by 0.62 mW, 0.77 mW under the goal. Against s42, whose layout differs only in the port
  nets, combinational power rises from 5.12 to 5.65 mW and leakage from 2.64 to 2.74 mW. With the port
  nets kept, hold repair puts its buffers behind each port buffer, on the branches, in place of once on
  the port's net (3,960 hold buffers against 3,792 in s42), and the route stage's setup repair, which
  can no longer remove and insert buffers there, sizes 8,699 cells, 6,528 of them to another threshold
  voltage (6,900 and 5,072 in s42). The SLVT share therefore rises from 6.2% (s42) to 17.9%, under the
  32% limit, and setup at SS rises to +68.6 ps.
- train_clk's skew of 34.7 ps (the registers from 350.3 to 385.0 ps) is that of its gated branches behind
  the capture and training gates, which the tree builder balances within its limit of 40 ps; release
  1.2's tree came out at 19.8 ps. It stays under the 80 ps target.


Release run (s49)
=================

``signoff run signoff/pimd.toml --release -j 8`` on the database of s47 (s49, 57 minutes) gave
**SIGNOFF PASS** with 29 checks under the release bars, the record of s47 among them, with the same
figures (setup +68.6 ps at SS, hold +10.3 ps, 81.13 mW, IR 1.12%, die 40,765 um2). ``signoff/pending``
holds no row.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Integration runs (s45, s50, s51)
================================

``.ci/run`` on a fresh clone with an empty HOME, beside a sign-off run, passed 8 of 8 steps on c3327fa
(s45, 1,113 s), on 383e6f2 (s50, 1,051 s) and alone on 2fcba39 (s51, 968 s): the sign-off of the sources, the gate activity and reach,
synthesis, the flow through placement, the floorplan and scan rules, equivalence of the placed netlist,
the early sign-off and the own checks. Release 1.3's patched-bench steps are gone with its patches.

Spare cells
===========

The 30 groups of ten spares are placed after global placement where the placed cells lie: the cells,
summed in 2 um bins, are split into 30 clusters (k-means seeded at equal shares of the cells along a
serpentine of the bins), and each group goes to the cell nearest its cluster's centre. The floorplan
check requires at least 50 other cells within 10 um of every group; release 1.2's grid placement fails it
with six groups in empty margins (spare_03, 20, 21, 22, 24 and 29, with 0 to 7 cells). In s35 every
group passes, and groups lie within 10 um of registers of every unit: four of the register block's,
two of the sequencer's and four of the clock unit's (counted on s35, whose placement stage s41
repeats).

A placement that gave each unit its own share of groups, at least one each, was tried in the scratch
copy before the split buffers were kept. Its routed design moved the gap to 92.0 ps (core_clk to
train_clk), the train_clk tree taking seven levels in place of six. Neither a higher ceiling for the
padded core_clk leaves (86.1 ps) nor the train_clk mux moved further towards its registers (94.4 ps, and
train_clk insertion 426.9 ps over 420) brought it back, so that placement was not taken, and it was not
tried again with the split buffers kept. The gap depends on how the tree builder clusters the divided
clocks' registers, and a later layout can move it by some tens of ps; s41 leaves 17.8 ps of margin.

Checks seen to fail
===================

Each new rule of the project's own checks was run on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - pin check, against release 1.4's table
     - the LEF with orx_clk moved one M5 track east
     - PINS FAIL, 2 differences (the shape in the table and in the LEF)
   * - pin check, against release 1.1's order
     - the LEF with orx_clk moved to x = 80.016 um, at the west end of the south edge
     - PINS FAIL, 4 differences, among them the order on the south edge
   * - floorplan check, pins and halos
     - the placed DEF with orx_clk at x = 150.0 um
     - FAIL: orx_clk faces the halo of u_cap_orx[4]
   * - floorplan check, mesh edges
     - the grid of the new outline with M8 and M9 sharing the offset of 1.0 um
     - FAIL: VDD north 9.26 um
   * - floorplan check, spares among logic
     - release 1.2's placed DEF
     - FAIL: six groups with fewer than 50 cells within 10 um
   * - utilization band
     - the routed database of s34
     - UTILIZATION FAIL, 55.95% outside 56.0% to 56.5%

Trial of the spares (s43, s48)
==============================

``make eco_trial`` takes the made-up change of ``eco/trial/`` (STATUS.UPDATE_FAILED, a flag that the
sequencer's update failure sets) onto the routed database as a metal-only ECO. Its written patch names
register pins alone, so it applies to any layout of the head's RTL; the patch is proved equal to the
synthesized patched RTL at 10,995 points before any spare is taken.

The trial ran twice. On the layout of s41 (run s43) and on the release layout of s46 (run s48, after the
ECO stage's scan tracer learnt to pass the clock inverters that setup repair had put on a scan link) it
takes the same nine spares:

.. list-table::
   :header-rows: 1

   * - group
     - spares taken
     - distance to the middle of their pins
   * - 21 (register block)
     - SDFHx1 (the flag), NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2.4 to 22.8 um
   * - 09
     - NAND2x1, NOR2x1, OR2x2
     - 17.8 to 28.2 um
   * - 26
     - NAND2x1
     - 48.9 um, 80.8 um to its farthest pin

.. code-block:: text

   nets of the change: 21 rerouted, 2 with stubs (2 stubs), 1 left with one pin, 0 without wiring
   routing: 22 nets changed, 0 router violations, 0 DRC markers, 0 antenna violations, 0 nets with open pins
   final checks: 0 DRC markers, 0 antenna violations

   register                                        setup before  setup after  hold before  hold after
   u_regs/xfer_rdata[7]$_DFFE_PP_                  72.5          -8.4         103.4        76.0
   u_regs/update_failed$_SDFFE_PP0P_ (spare_21_2)  -             480.2        -            49.1
   core_clk   slow    63.8          -54.3        53.4         53.4
   eco report: FAIL, 9 spares taken, 23 nets routed, 2 failures

The spares are reachable and the change routes clean, but it does not meet timing, and the report fails
it (s43: core_clk -65.1 ps; s48: -54.3 ps, and -8.4 ps at the changed register). The patch needs three
NAND2x1, and each group carries one, so the third comes from group 26, 49 um away. Its wire loads
``u_regs/xfer_state[0]``, whose output lies on the register block's worst path (147 ps from the clock
pin to QN with 9.9 fF in s43), and setup fails there. A real change in the register block would read
that register through a buffered copy with slack or be mapped onto the spares of groups 21 and 09
alone. The trial is not released, and nothing in the release depends on it.
