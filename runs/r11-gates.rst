============================================
r11: clock gates, hold margin and spare cells
============================================

The first layout of release 1.2 took the RTL with 43 new clock gates (commit cd865e7) through the flow of
commit f350e5a: gates with more than 250 registers split into copies by location before the tree, hold
repair at 12 ps in place of 30 ps, and 30 groups of spare cells after global placement. Its sign-off,
run s18, met the power goal at the first attempt.

Clock tree
==========

A trial of the same RTL with the release 1.1 flow put train_clk at 409.5 ps mean and 424.0 ps latest at
SS, over its limit of 420 ps, and the arrivals between core_clk and train_clk 108.5 ps apart, over 80 ps.
The training engine's unit gate held 2,607 registers, so its subtree was two levels deeper than the
ungated train_clk registers, and the rest of the tree was balanced to it. Split into 11 copies by location
(and the solver's working-file gate into five), each copy drives a subtree no deeper than the free
registers:

.. list-table:: Clock script at SS, routed
   :header-rows: 1

   * - figure
     - baseline (s17)
     - one gate a bank
     - gates split (s18)
   * - train_clk insertion, mean / latest
     - 338.2 / 360.2 ps
     - 409.5 / 424.0 ps
     - 378.8 / 385.4 ps
   * - solve_clk insertion, mean / latest
     - 349.2 / 352.3 ps
     - 360.5 / 363.7 ps
     - 389.7 / 393.8 ps
   * - core_clk insertion, mean / latest
     - 300.7 / 306.1 ps
     - 305.3 / 322.2 ps
     - 320.4 / 333.1 ps
   * - worst arrival gap at a register pair
     - 39.9 ps
     - 110.3 ps
     - 60.7 ps (solve_clk to core_clk)
   * - worst skew within a domain
     - 27.8 ps
     - 27.4 ps
     - 25.0 ps (core_clk)

Sign-off
========

s18 (``signoff run signoff/pimd.toml`` on the layout of f350e5a) passed 27 checks and failed two.
``goals`` passed with power_mw 80.782 against 81.9. ``crossings`` failed:

.. code-block:: text

   fail synchroniser/u_clkrst/core_rst_q: u_clkrst.core_rst_q to u_clkrst.u_core_rst_sync.stage1: stage 1
   of 2 (u_clkrst.u_core_rst_sync.stage1) must feed one flip-flop of its own clock and nothing else, and
   feeds scan_lockup_11, u_clkrst.u_core_rst_sync.stage2

The new registers changed the stitching order, so chain 11 passed from the reset synchronizer's first
stage to another tree through a lockup latch. The stitching rule that kept a first stage off the end of
a chain now keeps it off the end of every tree segment (commit 2f389b9); the crossings check passed on
that layout. ``record`` failed because the figures moved from release 1.0's recorded ones (cell area
9,335 um2 against 9,665, hold +11.4 ps against +28.8 ps); the release run records them anew. The
mutant draw passed with two survivors, both invisible at the ports: mutant 2 loads the read-back word
into the transfer register in the cycles around its acknowledge as well, which leaves the same word
there at the end of the four-phase handshake, and mutant 95 loads the Gram store's read address while
its read enable is low.

Power
=====

.. list-table:: Breakdown (mW at TT, workload run)
   :header-rows: 1

   * - class
     - baseline (s17)
     - gated (s18)
     - change
   * - clock tree and clock gates
     - 3.65
     - 2.83
     - -0.82
   * - flops and latches
     - 9.10
     - 5.65
     - -3.45
   * - hold buffers
     - 0.99 (10,507)
     - 0.36 (3,839)
     - -0.64
   * - repair buffers
     - 1.69
     - 1.66
     - -0.03
   * - other combinational
     - 3.85
     - 3.36
     - -0.49
   * - macros (Liberty) and the fixed count
     - 66.94
     - 66.94
     - 0.00
   * - total
     - 86.22
     - 80.78
     - -5.44

.. list-table:: Flop power by unit against the estimate of run r10 (mW)
   :header-rows: 1

   * - unit
     - baseline
     - gated
     - saved
     - estimate
   * - training engine
     - 2.98
     - 1.62
     - 1.36
     - 1.3 to 1.5
   * - solver
     - 0.70
     - 0.03
     - 0.67
     - 0.65
   * - observation FIFO
     - 0.88
     - 0.37
     - 0.51
     - 0.65
   * - register block
     - 0.56
     - 0.07
     - 0.48
     - 0.45
   * - capture unit
     - 0.54
     - 0.19
     - 0.35
     - 0.40
   * - sequencer
     - 0.16
     - 0.05
     - 0.11
     - 0.10
   * - injector (unchanged)
     - 3.25
     - 3.28
     - -0.03
     -

The 69 clock gates (six of release 1.1, 43 new, 20 copies) draw 0.10 mW. The clock nets below closed
gates saved more than estimated (0.82 mW against 0.4 to 0.7), and the enable multiplexers that the gates
replace another 0.49 mW of combinational power, which the estimate left out. The FIFO saved less than
estimated, because its read side and pointers (125 flops) keep their clocks. The 60 spare flops and 240
spare gates draw under 1 uW. By domain, solve_clk went from 1.05 to 0.13 mW, orx_clk from 1.30 to 0.83,
core_clk from 8.43 to 7.53 and train_clk from 36.76 to 33.65 (with its 16 capture macros).

Hold buffers on scan links fell from 7,995 to 1,000, those at the crossings between core_clk and the
divided clocks rose from 471 to 1,055 (0.02 mW), since train_clk now arrives later; worst hold at FF is
+16.4 ps in the functional mode and +11.4 ps in shift.

The gates' activity over the workload run (``make gate_activity``) ranges from 51.7% of edges closed
(the training engine's unit gate, open while it trains) to 100% (the configuration registers).

Pins
====

``make signoff`` from a clean checkout of baabed7 (run s19) gave SIGNOFF PASS with 28 checks at 80.438
mW, but the hand-off LEF of that layout failed the pin check against release 1.1's pins:

.. code-block:: text

   pin aclk: shape M5 (148.3200 172.7160 148.3440 172.8000) of the table is not in the LEF
   pin aclk: shape M5 (144.1920 172.7160 144.2160 172.8000) of the LEF is not in the table
   ...
   PINS FAIL 504 differences

The floorplan placed the pins with the pin placer inside their edge regions, as for release 1.0, and a
new netlist moves them: 252 of the 280 signal pins sat elsewhere on their edges. Release 1.1 had kept
release 1.0's pins because it was an ECO. The floorplan now places every signal pin from the table of
release 1.1's pins, at its layer, place and shape (commit 1587976), and the release run s21 on the
layout of s19 was stopped. On the new layout ``make check_pins`` passes with 282 pins; the flow's own
setup slack of core_clk at SS fell from +40.3 to +13.7 ps, as the transmit and AXI pins returned to the
places that release 1.1 timed.

Release
=======

``make signoff --record`` from a clean checkout of f96d76c (run s22, 42 minutes) rebuilt the layout with
the pins of release 1.1 and gave SIGNOFF PASS with 28 checks; the clock script, the gate activity and
reach checks and four of the five own checks passed, and utilization read 55.23% (listed as open). The
release run s23 (``signoff run signoff/pimd.toml --release``) on the same database gave SIGNOFF PASS
with 29 checks, the record included. A run of power and ir over the update alone (6 to 27 us of
the workload run, run s24) gave 81.7 mW and the same drop.

.. list-table:: Release 1.2 against the baseline
   :header-rows: 1

   * - figure
     - baseline (s17)
     - release (s22)
   * - power at TT
     - 86.22 mW
     - 80.51 mW
   * - clock tree and clock gates
     - 3.65 mW
     - 2.77 mW
   * - flops and latches
     - 9.10 mW
     - 5.63 mW
   * - hold buffers
     - 0.99 mW (10,507)
     - 0.32 mW (3,842; 918 on scan links)
   * - repair buffers
     - 1.69 mW
     - 1.65 mW
   * - other combinational
     - 3.85 mW
     - 3.20 mW
   * - setup, func, SS
     - +53.3 ps
     - +19.2 ps
   * - hold, FF, func / shift
     - +26.4 / +28.3 ps
     - +17.3 / +12.0 ps
   * - IR drop, VDD / VSS
     - 1.27% / 1.15%
     - 1.11% / 1.15%
   * - worst arrival gap at a register pair, SS
     - 39.9 ps
     - 73.9 ps (solve_clk to core_clk)
   * - utilization (own check)
     - not run
     - 55.23%

By domain the release draws 7.31 mW on core_clk, 33.72 on train_clk with its 16 capture macros, 0.14 on
solve_clk, 0.11 on aclk and 0.75 on orx_clk, and 10.43 mW in the Gram store macros. The layout picture
``doc/pimd_gates_layout.png`` marks the 69 clock gates in red and the 30 spare groups in blue.

Mutant draws under other seeds
==============================

``signoff run signoff/pimd.toml --only mutants`` under ``--seed 1`` and ``--seed 2`` on the release
sources:

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all modules
     - control logic
   * - s25
     - seed 1
     - 22 of 30 (FAIL, bar 85%)
     - 17 of 20
   * - s26
     - seed 1, with the alias check of the further bench
     - 23 of 30 (FAIL; 22 by the locked bench alone)
     - 17 of 20
   * - s27
     - seed 2
     - 26 of 30
     - 18 of 20

Of the seed-1 survivors, 17 (a Gram register file's read enable stuck at 1), 20 (a clock mux's select),
21 (a bit of the coupler filter's compare), 24 (the FIFO's write enable in its flush states), 34 (the
flush match in the logic of rd_ack), 93 (tx_in_ready one edge earlier after reset) and 95 (the solver's
range flag cleared while idle) are those argued for release 1.1 in ``runs/s11-seeds.rst``. Mutant 27
removes the zero writes of the Gram store's diagonal imaginary words, which the solver never reads.
Mutant 91 keeps the divider iterating after it has finished; its clock stops as the solver leaves the
divide state, and a new division's start takes priority, so no quotient that the solver reads changes.
Mutant 31 moves the load of the transfer's write flag to the state after idle, where the bridge still
holds the same flag, before it is used; this one rests on reading the code only. Mutant 22 (an address
bit of the bridge stuck at 0) made aliases of the registers answer OKAY; the further bench now checks
that GAIN's aliases answer SLVERR and zero, which catches it. The seed-2 survivors include 28, the
solver's term gate opened in other states, which changes no output.

