Run record r15: release 3.0, first part (derivative pimd_t3, TAPS 3)
=====================================================================

All figures below come from commit 0b79ef8 (the merges of the Booth-recoded bank, the solver's
two-half Gram sum, the first outline, the pin table and the benches at TAPS), built in build/pimd_t3
at 8 threads. Run ids: s66 (bench), s67 (grade bench), s68 (mutants and coverage), l60 (layout).

Function
--------
- s66 ``signoff run signoff/pimd_t3.toml --only lock,design,bench``: PASS, bench 17 of 17 items;
  update 8,261 solve_clk cycles (budget 16,384, plan's estimate about 8,350), latency 12 cycles,
  one sample per cycle.
- s67 ``signoff run signoff/pimd.toml --only lock,design,bench`` (TAPS 2): PASS, 17 of 17; update
  6,852 cycles, latency 12.
- ``make equiv_release20``: the head's TAPS 2 RTL is EQUIVALENT to release 2.0 (4b02fa0).
- s68 ``signoff run signoff/pimd_t3.toml --only mutants,coverage``: coverage PASS (84 s), mutants
  PASS (367 s); survivors noted by the command: 95 (solver read issue stuck at 1) and 108 (divider
  saturation stuck at 0). Mutant 95 of seed 1 has the further bench's range_carry test, which did
  not catch it in this draw: listed open.

Latency decision (D4)
---------------------
Latency at TAPS 3 stays 12: the injector's sum stage (product_9 to corr_10) was within the
core_clk gate (-41 ps) before repair in all three placements of the earlier RTL (+31.9, +6.0,
+17.4 ps) and at -3.6 ps in l60 with the Booth-recoded bank.

Synthesis at 813.8 ps
---------------------
73,227 cells (planned 75,000), 12,452 registers, area 22,719.7 um2, SLVT 5.2%.

Layout l60 (make CONFIG=pimd_t3 layout_final)
---------------------------------------------
Placed, before repair (place/clock_pairs_before_repair.rpt), all within the gate:

======== ========== ========
clock    slack (ps) gate
======== ========== ========
core_clk -10.3      -41
train_clk  +9.4     -81
aclk     +178.7     -81
orx_clk  +272.9     -81
solve_clk +108.2    -163
======== ========== ========

Worst injector group: product_cs_8 -10.3 ps; sum stage -3.6 ps.
Routed after the ECO stage (eco/slack_after.rpt), setup/hold at slow and fast: core_clk +17.9/+21.1,
train_clk +18.9/+21.4, solve_clk +97.6/+26.5, aclk +74.8/+29.3, orx_clk +99.6/+30.2 ps. Global
route ended with 2 tracks of overflow on 2 gcell edges. The clock script passes on the routed
design (CLOCKS PASS). Final area report: 25,131 um2 of cells, 54% of the first outline's core.

Not run in this part
--------------------
The whole ``signoff run signoff/pimd_t3.toml`` on the routed database, the own checks, power by
unit and clock, the outline from the routed used area, the hold buffers by stage, the picture with
units, and the integration run on a fresh clone were not run: listed in signoff/pending.
