==========================================================
r14: release 2.0, a speed grade of the block at 1474.56 MHz
==========================================================

Release 2.0 closes release 1.4's function at core_clk 678.2 ps, train_clk, aclk and orx_clk 1356.4 ps and
solve_clk 2712.8 ps (the plan's section "Release 2.0: a speed grade at 1474.56 MHz", findings G1 to G5).
The limits of the grade are locked. The constraints, the design file and the flow's settings are derived
from them, the register block and the sequencer are re-timed, and the layout is new, at an outline derived
from the grade's own used area.

.. image:: ../doc/pimd_grade_layout.png
   :width: 480
   :alt: routed layout of release 2.0, clock gates in red, spare cells in blue

First commit
============

The locked limits were copied in and the constraints were changed in their derived numbers alone (G3).
With the design file's periods at 0.6782 and 1.3564 ns, s52 (``signoff run signoff/pimd.toml --only
lock,design,bench``) on release 1.4's RTL passed lock 3 of 3, design 14 of 14 and bench 17 of 17, with the
bench's clocks at 678.2 ps, latency 12, one sample per cycle and an update of 6,852 solve_clk cycles.

The difference of ``constraints/pimd.func.sdc`` from release 1.4's, numbers only (``pimd.shift.sdc`` is
unchanged):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
   * - core_clk period, waveform
     - 813.8, {0 406.9}
     - 678.2, {0 339.1}
   * - aclk and orx_clk period, waveform
     - 1627.6, {0 813.8}
     - 1356.4, {0 678.2}
   * - setup uncertainty: core_clk; train_clk, aclk, orx_clk; solve_clk
     - 24.4; 48.8; 97.7
     - 20.3; 40.7; 81.4
   * - transmit and core reset inputs, scan inputs (max)
     - 300
     - 250
   * - transmit outputs, scan outputs (max)
     - 400
     - 334
   * - observation inputs (max)
     - 700
     - 584
   * - AXI4-Lite inputs; outputs and irq (max)
     - 720; 800
     - 600; 667
   * - set_max_delay on the three crossing groups
     - 1627.6
     - 1356.4

The settings check (``make check_settings``) compares the design file's periods and the constraints'
periods, uncertainties, crossing bounds and port budgets with the limits, and allows only the commands of
release 1.4's constraints, with false paths for hold alone. ``make check_settings_fails`` shows it failing
on a design file at 0.8138 ns. It also failed on release 1.4's constraints (30 misses) and on copies of the
constraints with an added set_clock_latency, set_multicycle_path, set_clock_groups, a setup false path,
and an AXI output delay of 500 ps.

Pre-tree clock estimates (G1)
=============================

Placement times ideal clocks at release 1.4's insertion delays (core_clk 320, aclk 315, train_clk 385,
solve_clk 375 ps at SS), set by ``estimate_clock_latency`` in ``flow/common.tcl`` from
``flow/settings.tcl``, and each crossing among the four synchronous clocks gets the derate of both trees
less 6 ps of common root, 5% of the sum of the two latencies, on top of the capture clock's own 3% as an
inter-clock uncertainty (train_clk to core_clk: 20.3 + 29.3 = 49.6 ps). Only the placement stage reads
them. The sign-off and the hand-off read the committed constraints.

The crossings' worst setup slack (ps) at placement with these estimates, after the tree before and after
its repair, and on extracted wires after routing, from the release layout (run l59, which the clean-checkout run s61 rebuilt to the same DEF):

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - placement, estimates
     - tree, before repair
     - tree, after repair
     - routed, extracted
   * - core_clk
     - aclk
     - +122.9
     - +89.9
     - +9.6
     - +24.7
   * - core_clk
     - train_clk
     - +165.8
     - -31.1
     - +52.3
     - +16.6
   * - core_clk
     - solve_clk
     - +331.4
     - +300.4
     - +251.9
     - +250.1
   * - aclk
     - core_clk
     - +140.8
     - +121.5
     - +123.7
     - +138.5
   * - train_clk
     - core_clk
     - +126.8
     - +83.2
     - +42.5
     - +46.2
   * - train_clk
     - solve_clk
     - +1016.1
     - +992.3
     - +1001.6
     - +999.0
   * - solve_clk
     - core_clk
     - +82.0
     - +40.0
     - +2.4
     - +26.8

RTL at the grade
================

Synthesized at 678.2 ps, release 1.4's RTL gave 56,386 cells (release 1.4's routed netlist: 54,407 before
layout), and synthesis estimated the clock missed by 18 ps. At placement (run l52: scan flops, clock
gates, pre-tree estimates, derate and uncertainty in) the worst path before the placement's repair was
-56.2 ps on the register block's read path (u_regs/dec_fd_tap to xfer_rdata), then the injector at -16.7 ps
(product_9 to corr_im_10). Within the 5% of each period: u_train +15.4 ps, u_solver +23.8 ps, u_seq +44.3
ps, with the crossings from train_clk and solve_clk into core_clk at -0.8 and +47.3 ps.

Register block and sequencer (adopted)
  The address of an access is held from its aclk edge at least five core_clk cycles before the access edge,
  so the decode (settings word, bank selects in two copies, access rules) is registered in XF_DECODE and
  only the read multiplexer remains in XF_PERFORM. The capture index steps from a registered flag one
  cycle after the read-back acknowledge, instead of taking rb_ack as its carry-in, and the two 16-bit
  counters keep their low byte's carry in a register. The sequencer's copy index returns to zero after the
  last copied word instead of being cleared through the solver's result compare. u_regs went from -56.2 to
  +53.9 ps and u_seq to +53.9 ps before repair (placement of the branch), with 76 more flops. The bench,
  coverage and the update count (6,852) are unchanged. An independent reading of the change (a lockstep
  simulation of release 1.4's and 2.0's register block and sequencer over 30 million cycles a seed, which
  failed on two planted faults) found no difference at the ports; its findings are in
  ``doc/design_review.rst`` (G rows).

Injector (three trials, none adopted)
  The sum of products (product_9 to corr_10) is the worst stage. Storing Booth-recoded coefficients in the
  bank, a narrower square (13 rows in place of 15), and keeping the products in carry-save form into the sum
  (stage 8 compressing all eight rows) were tried. Each moved the worst path elsewhere or lengthened the
  wires between the four product trees: -71.1 ps with the carry-save sum, -45.8 ps without it, -105.2 ps
  with the square alone, against -16.7 ps for the unchanged RTL. Aiming synthesis at the constraints'
  derate (0.05) gave -55.7 ps for 1,300 more cells. Synthesis spends any slack that the RTL frees on
  smaller adders, so the injector keeps release 1.4's stages.

Training engine and solver (one trial, not adopted)
  Carry chains cut to 16 bits on train_clk and 32 bits on solve_clk, the dot products in carry-save form
  and a three-stage solver multiplier took u_train to +122 ps and u_solver to +263 ps before repair, with
  the update at 6,982 cycles, for 1,214 more flops and about 3,000 more cells. Both units already lay
  within 5% of their periods, and the power goal leaves 1% of energy per sample, so the change was not
  adopted.

The same RTL placed again moves: the injector's worst path before repair was -16.7, -47.1, -51.4, -81.0 and
-154.0 ps in runs l52 to l58, as the register block, the repair settings and the outline changed around it,
with the same cells on the same stage. The repairs of the layout close it (below). The placement gate of
the plan (every clock within 5% of its period before repair) is therefore met by u_regs, u_seq, u_train and
u_solver and missed by the injector, whose best placement was -16.7 ps and whose release placement was
-154.0 ps.

Repairs and threshold voltages
==============================

At the head's first layout (run l53) setup repair after the tree swapped 7,273 cells to another threshold
voltage and the route stage's 6,341, for an SLVT share of 20.5%. The repair's own note said why: before
detailed routing it sizes all cells together, for slack and area, and most of them lie on paths that met.
With ``-few_cells`` in the placement, tree and route stages each repair changes only the cells of failing
paths. On the same placement the route stage then swapped 252 cells, the share fell to 14.0% and setup on
extracted wires stayed positive (+5.9 ps). ``make vt_stages`` gives the share and the swaps of each stage
of the release layout:

.. code-block:: text

   stage     cells     LVT     RVT    SLVT  SLVT %  to SLVT from SLVT other Vt  resized
   synth     56611    8846   41633    6132    10.8        0         0        0        0
   place     60532    8914   44211    7407    12.2      645       713      555     9784
           [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
   cts       64343    9499   47151    7693    12.0        2         0        0       55
   route     66031    9227   48828    7976    12.1      334         2       58      403
           [INFO RSZ-0051] Resized 451 instances: 44 up, 0 up match, 6 down, 401 VT
   eco       67279    9226   50089    7964    11.8        1         0        0      135
           [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   final     67279    9226   50089    7964    11.8        0         0        0        0

The SLVT cells of the synthesized netlist (10.8%) are synthesis's own choice for the period. The
placement stage's timing-driven global placement sizes and buffers too (GPL-0107), which accounts for the
placement stage's swaps; its resized cells count the 9,178 flops swapped to their scan twins. The route
stage's 401 swaps are those of the failing paths on global routes, mostly the injector's sum of products,
which placement leaves at up to -154 ps.

Hold at sign-off
================

Release 1.4 repaired hold to 12 ps on global routes, and sign-off read +10.3 ps on a scan link. On the
grade's first layout the routed-database stage read 12.0 ps at the worst end and the sign-off 11.6 ps at
the same end (run s53, a scan link in the observation FIFO), so the timers agree within 0.4 ps. The
difference came from the routed-database stage's own margin of 10 ps: detailed routing takes ends that the
route stage padded to 12 ps on global routes below it, and that stage left every end above 10 ps as it
was. It now repairs to the route stage's margin and 0.5 ps more. At 2 ps more it had padded 1,745 ends (run
l56), at 0.5 ps it pads 1,248 (the release layout). In all, the tree, route and routed-database stages add
about 5,900 hold buffers, against release 1.4's 3,960.

Outline
=======

The first layouts at the grade used release 1.4's outline. The routed used area of run l55, before the
routed-database hold repair, was 21,870 um2, which gave a core of 233.388 x 166.590 um for 56.25%. With the
hold repair the routed design of run l57 used 22,104 um2, 56.85% of that core, outside the band, so the
outline was derived again from it: a core of 234.738 x 167.400 um (620 rows of 4,347 sites), 39,295 um2,
and a die of 239.058 x 171.720 um, 41,051 um2, 0.7% more than release 1.4's. The die goal is the die at
56.0% of that area, 41,230 um2. The pin table was derived for it (east pins 1.134 um west, north pins 1.080
um south, the east-half groups of the north and south edges 0.864 um west of release 1.1's), and M8's
offset is (167.4 - 15 x 10.8) / 2 = 2.7 um. The bands, the macro order, the channels and the blockage over
the coefficient gap are release 1.4's. The injector's band keeps 27.12 um: its cells fill 37% of it, and
its long wires run along the band from the input at the west edge to the output at the east edge.

Clock trees
===========

The trees keep release 1.4's structure, gates, split buffers and port nets. In run l58, with core_clk held
at 327 ps, the divided trees came out late: train_clk at 383.6 to 401.9 ps against core_clk's 303.6 to
318.9 ps, and the clock script failed on the gap between core_clk and train_clk registers (90.3 ps against
80). The tree builder's clustering moves the divided trees by tens of ps between layouts (open since
release 1.4), so core_clk is now held 20 ps later, at 347 ps after its root buffers with each leaf brought
up to 343 ps.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, routed (s61)
     - release 1.4 (s47)
     - run l58, core_clk at 327 ps
     - release 2.0, core_clk at 347 ps
   * - core_clk insertion, max
     - 320.9 ps
     - 318.9 ps
     - 339.9 ps
   * - aclk insertion, max
     - 315.3 ps
     - 312.8 ps
     - 336.2 ps
   * - train_clk insertion, max
     - 385.0 ps
     - 401.9 ps
     - 401.0 ps
   * - solve_clk insertion, max
     - 374.8 ps
     - 380.9 ps
     - 380.4 ps
   * - largest skew
     - 34.7 ps (train_clk)
     - 18.3 ps (train_clk)
     - 17.7 ps (train_clk)
   * - gap, core_clk to train_clk and back
     - within 61.0 ps
     - 90.3 and 89.2 ps
     - 67.8 and 66.8 ps
   * - gap, core_clk to solve_clk and back
     - 61.0 ps (solve_clk to core_clk)
     - 67.9 and 72.7 ps
     - 46.1 and 51.6 ps

train_clk's skew falls from 34.7 to 17.7 ps. The estimates of placement took train_clk at 385 ps, and its tree came out at up to
401 ps, so the crossings into core_clk lost some 40 ps more between placement and the tree than the
estimates allowed for (train_clk to core_clk: +126.8 ps at placement, +83.2 ps on the built tree).

Spares and the trial change
===========================

The ECO stage now chooses each spare within 48 um of the middle of the pins that it joins and off any net
whose slack the spare's wire would take below the route stage's margins (``eco/README.rst``). Every choice
is timed with wires estimated from the spare's place, and a cell that finds no such spare stops the stage
with its name. On a database at the grade the trial change took the same nine spares as before the check,
routed 24 nets clean and passed (20.5 ps of setup at the changed register). At a reach of 5 um and at a
setup margin of 60 ps the check refused every spare and stopped naming eco_cell_0.

On the release layout (run s60, the database of run l59, which the clean-checkout run rebuilt) the trial
took nine spares in groups 16, 13 and 09, each within 32.2 um of the middle of its pins, rerouted 22 nets
with no router violation, DRC marker or antenna violation, and its report passed:

.. code-block:: text

   spare       group  master   as                                 to its pins' middle um  farthest pin um
   spare_16_5  16     NAND2x1  eco_cell_0                         18.8                    21.3
   spare_09_5  09     NAND2x1  eco_cell_3                         32.2                    38.7
   spare_13_2  13     SDFHx1   u_regs/update_failed$_SDFFE_PP0P_  1.3                     2.1
   register                                        setup before  setup after  hold before  hold after  shift hold after
   u_regs/xfer_rdata[7]$_DFFE_PP_                  47.3          15.5         66.2         43.2        42.6
   u_regs/update_failed$_SDFFE_PP0P_ (spare_13_2)  -             298.3        -            49.3        5.1
   eco report: PASS, 9 spares taken, 23 nets routed, 0 failures

core_clk setup stays at +5.5 ps. The spare register's scan input holds by 5.1 ps in shift, less than the
route stage's 12 ps margin but above zero: a metal-only change places no cell, so no hold buffer can
be added there. Its RTL patch
follows the re-timed register block (commit f19c4e2); before that fix one hunk failed to apply and the
stage stopped on the changed registers it expected.

Sign-off
========

``make signoff`` from a clean checkout of commit 4b02fa0 with an empty ``build/`` (run s61, 78 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS   0.007934 ns, u_injector/sample_1[13] to u_injector/u_basis/mag_sum_1[10]
         hold/func/FF    0.018039 ns, tx_in_q[13] to u_injector/sample_1[29]
         hold/shift/FF   0.016253 ns, u_train/g_error[2].u_dot/sum[0] to u_train/acc_pair_next[342]/SI
   PASS  power        96.35 mW on the run test=workload, mode func, corner TT
   PASS  ir           VDD 1.2357 % (8.65 mV at u_cap_orx[5]), VSS 1.215 % (8.51 mV at u_cap_tx[3])
   PASS  mutants      29 of 30, 18 of 20 in control logic
   PASS  coverage     lines 98.591 %, branches 97.454 %
   PASS  goals        6 of 6 items passed
   figures: bench_update_solve_cycles=6852 bench_injector_latency_cycles=12 die_area_um2=41051
            power_mw=96.346 period_ns=0.6782 setup_slack_ns=0.007934 hold_slack_ns=0.016253
   SIGNOFF PASS pimd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed      (utilization 56.22%, SLVT 11.84%, scan 16 chains, reset)
   CLOCKS PASS                         (gap 67.8 ps, skew 17.7 ps, core_clk 339.9 ps, train_clk 401.0 ps)
   GATE_ACTIVITY PASS                  (least closed 51.69% on the workload; reach on every gate)

The release run s62 (``signoff run signoff/pimd.toml --release``, 63 minutes) on the same database gave
**SIGNOFF PASS** with 29 checks under the release bars, the record of s61 included, with the same figures.

Figures against release 1.4:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (s47), 813.8 ps
     - release 2.0 (s61), 678.2 ps
     - cause of the change
   * - setup, func, SS
     - +68.6 ps
     - +7.9 ps
     - the repairs change only the cells of failing paths, and stop near zero
   * - hold, func and shift, FF
     - +15.8 and +10.3 ps
     - +18.0 and +16.3 ps
     - the routed-database stage repairs to the route stage's margin
   * - SLVT share
     - 17.9%
     - 11.8%
     - no sizing of paths that met
   * - power at TT, energy per sample
     - 81.13 mW, 66.02 pJ
     - 96.35 mW, 65.34 pJ
     - 1.2 times the rate, fewer SLVT cells, about 1,900 more hold buffers
   * - IR drop, VDD and VSS
     - 1.12% and 1.02%
     - 1.24% and 1.22%
     - more power, macros counted at 1.8 and 1.2 mW
   * - used area, utilization
     - 21,983 um2, 56.35%
     - 22,093 um2, 56.22%
     - hold buffers and the register block's decode registers
   * - die
     - 40,765 um2
     - 41,051 um2
     - the outline derived again from the grade's used area
   * - synthesized cells, registers
     - 54,407, 9,101
     - 56,611, 9,177
     - synthesis at 678.2 ps, the register block's decode registers
   * - core_clk insertion, largest gap
     - 320.9 ps, 61.0 ps
     - 339.9 ps, 67.8 ps
     - core_clk held 20 ps later against the divided trees
   * - update, latency
     - 6,852 cycles, 12
     - 6,852 cycles, 12
     - unchanged

The layout picture (``doc/pimd_grade_layout.png``) shows the same islands of cells as release 1.4. The
injector fills 37% of its band, and the training engine and solver keep the middle band, so the free
core between the islands is not where the failing paths run: the cells of the injector's worst path lie
within 40 um of each other, and the path fails on the weak full adders that synthesis chose (one drives
4.8 fF in 114 ps), which the route stage's repair sizes.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - settings check
     - the design file at 0.8138 ns (``make check_settings_fails``)
     - SETTINGS FAIL, six misses
   * - settings check
     - release 1.4's functional constraints
     - SETTINGS FAIL, 30 misses
   * - settings check
     - the constraints with set_clock_latency, set_multicycle_path, set_clock_groups or a setup false
       path added, or the AXI output delay at 500 ps
     - SETTINGS FAIL, one miss each
   * - clock script, gap between clocks
     - the layout of run l58
     - CLOCKS FAIL, core_clk to train_clk 90.3 ps and train_clk to core_clk 89.2 ps over 80
   * - utilization band
     - the routed database of run l57
     - UTILIZATION FAIL, 56.85%
   * - spare check of the ECO stage
     - reach of 5 um; setup margin of 60 ps
     - the stage stops, no spare for eco_cell_0

What was not run or stays open
==============================

- The plan's gate for placement (every clock within 5% of its period before the placement's repair) is
  missed by the injector, at -154.0 ps in the release placement and -16.7 ps at best (run l52). Three
  RTL trials and a synthesis aimed at the derate did not improve it. The route stage's repair closes it,
  and sign-off reads +7.9 ps. It stands as the row placed-timing of ``signoff/pending``, added after the
  release commit 4b02fa0, which was signed off with an empty list.
- The review draws of the mutants: seed 1 (s55) 24 of 30 and 17 of 20, 25 of 30 with the further
  bench's new restart_capture test, under the bar of 85%, with five survivors that cannot be seen at the
  ports; seed 2 (s58) 27 of 30 and 18 of 20, 28 of 30 and 19 of 20 with the new tests
  (``runs/s55-seeds.rst``). Those totals with the new tests come from the hand-planted mutants, not from
  new draws. Mutant 95 of seed 1 can show at the ports in one order of accesses that no test makes. The
  survivors of the configuration's own draw (s59 and s61: 2, 95 and 108) were not planted by hand.
- The trial change's spare register holds by 5.1 ps on its scan input in shift.
- The rtl check rests 717 of 9,185 registers' next states on 64 random runs of 20,000 cycles, the DRC deck
  runs on 87 of 432 windows, and the macros have typical views only.
- The placement picture and ``make maps`` were not run on the release layout for congestion; global
  routing reported no overflow in any run.
