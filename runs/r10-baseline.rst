===================================================
r10: baseline of release 1.2 and its power breakdown
===================================================

Release 1.2 starts from the sources of release 1.1 with ``eco/out_sat.patch`` merged into ``rtl/`` and
``tests/`` (commit a1e5ba6). Those sources were laid out unchanged by the release flow (``make synth
layout_final``, 4 minutes at eight threads) and signed off as run s17 (``signoff run signoff/pimd.toml``
at commit d6759e1, which adds only the power goal). The clock script passed on the routed database. The
project's other own checks were not run on this baseline.

s17 ends in SIGNOFF FAIL on two checks. ``goals`` fails on the new power goal (86.219 mW against 81.9),
and ``record`` fails because setup slack is better than the figure recorded for release 1.0 (+53.3 ps
against +16.7 ps, outside 2%). The other 27 checks passed. The baseline sits near release 1.1, whose
layout is release 1.0's with an ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (s10)
     - baseline (s17)
   * - power at TT, workload run
     - 86.2 mW
     - 86.2 mW
   * - setup, func, SS
     - +24.1 ps
     - +53.3 ps (tx_out_ready to u_injector/head[6])
   * - hold, func, FF
     - +29.0 ps
     - +26.4 ps
   * - hold, shift, FF
     - +22.0 ps
     - +28.3 ps
   * - IR drop, VDD / VSS
     - 1.35% / 1.15%
     - 1.27% / 1.15%
   * - cells (size check)
     - 55,247
     - 55,247
   * - cell area
     - 9,693 um2
     - 9,797 um2

Breakdown
=========

``make power_breakdown`` (``scripts/power_breakdown.py``) splits the figures of s17 from its power table
of every instance (``power/instances.tsv``), its activity file and its routed netlist. The report's
macro figure carries the specification's fixed 28 mW for the 20 macros on top of the 38.9 mW that their
Liberty views give on the workload, so the standard cells draw 19.3 mW of the 86.2.

.. list-table:: By class (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total
   * - clock tree and clock gates
     - 337
     - 1.19
     - 2.47
     - 3.65
   * - flops and latches
     - 9,116
     - 8.51
     - 0.59
     - 9.10
   * - hold buffers
     - 10,507
     - 0.65
     - 0.34
     - 0.99
   * - repair buffers
     - 4,098
     - 0.23
     - 1.45
     - 1.69
   * - other combinational
     - 47,401
     - 1.55
     - 2.23
     - 3.85
   * - macros (Liberty) and the fixed count
     - 20
     - 36.35
     - 0.02
     - 38.94 + 28.00

Leakage of the standard cells is 0.09 mW at TT, so a change of threshold voltage gains nothing here.

.. list-table:: Flops by unit
   :header-rows: 1

   * - unit
     - clock
     - flops
     - flop power (mW)
     - per flop and edge (fJ)
   * - injector
     - core_clk (six gates)
     - 1,777
     - 3.25
     - 1.49
   * - training engine
     - train_clk
     - 3,242
     - 2.98
     - 1.50
   * - observation FIFO
     - orx_clk, train_clk
     - 1,149
     - 0.88
     - 1.25
   * - solver
     - solve_clk
     - 1,916
     - 0.70
     - 1.18
   * - register block
     - aclk, core_clk
     - 442
     - 0.56
     - 1.03 to 2.05
   * - capture unit
     - core_clk, train_clk
     - 448
     - 0.54
     - 0.98 to 1.96
   * - sequencer
     - core_clk
     - 108
     - 0.16
     - 1.19

By clock domain (flops, and every clock cell and combinational cell placed by the flops that it feeds),
core_clk draws 8.43 mW with 2,339 flops, train_clk 36.76 mW with 3,664 flops and the 16 capture macros,
solve_clk 1.05 mW with 1,921 flops, aclk 0.18 mW with 133 flops and orx_clk 1.30 mW with 1,059 flops;
the four Gram store macros on train_clk and solve_clk draw 10.43 mW.

The FIFO's storage words are the largest bank that holds: 1,024 flops, 0.73 mW, changing in 3.1% of
orx_clk edges. The Gram accumulators (acc_pair_now and acc_pair_next, 960 flops, 0.91 mW) change in 21% of
train_clk edges and load on every edge while the engine runs, so they keep their clock within the engine.
The full bank table (426 banks) is written to ``build/pimd/power/breakdown.rst``.

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - cause
     - buffers
     - power (mW)
   * - scan shift (ends on a scan input)
     - 7,995
     - 0.63
   * - port input
     - 858
     - 0.12
   * - macro pins
     - 688
     - 0.17
   * - core_clk and a divided clock
     - 471
     - 0.04
   * - within a domain
     - 316
     - 0.03
   * - other crossings
     - 179
     - 0.00

Three quarters of the hold buffers sit on scan paths. They are there because the routing stage repairs
hold to a margin of 30 ps in both modes, while a scan link from one flop's output to the next flop's scan
input has little more than the clock-to-output delay. They switch with the functional data in the
functional mode. The crossings between core_clk and the divided trees need only 471, so the trees need
no mending for hold.

Estimates
=========

Each change was estimated from this table before the RTL was changed. A held flop edge costs 1.0 to 1.5
fJ, and the share of edges in which each gate will be closed was measured on the workload run of the
changed RTL by counting gated edges in simulation.

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - closed share of edges
     - estimate (mW)
   * - training engine: a unit gate from start, done and reset, six bank gates under it
     - 3,237 of 3,242
     - 52% (unit) to 100% (configuration)
     - 1.3 to 1.5
   * - solver: unit and bank enables combined in front of five gates
     - 1,916
     - 83% to 99%
     - 0.65
   * - FIFO storage words, one gate a word
     - 1,024
     - 94%
     - 0.65
   * - register block: bridge, transfer and configuration registers
     - 369 of 442
     - 97% to 99.9%
     - 0.45
   * - capture unit: packer, capture control, read-back, engine read registers
     - 408 of 448
     - 77% to 99%
     - 0.40
   * - sequencer: status, cycle count, shadow bus
     - 82 of 108
     - 69% to 99.9%
     - 0.10
   * - the 43 new gates themselves
     -
     -
     - -0.15
   * - clock nets below the gates (leaf wires and flop clock pins of 2.47 mW of clock switching)
     -
     -
     - 0.4 to 0.7
   * - hold repair at 12 ps in place of 30 ps (a trial on the baseline left 2,518 hold buffers of 10,507)
     -
     -
     - 0.5
   * - 300 spare cells with tied inputs
     -
     -
     - 0.0
   * - sum
     -
     -
     - 4.3 to 4.9, for 81.3 to 81.9 mW

Downsizing after routing was tried on the baseline's routed database with the router's power recovery
(``repair_timing -recover_power 100`` in the ECO stage): it changed no cell and left 28 nets without
wires, so it is not part of the estimate.
