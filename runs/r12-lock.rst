===========================================================
r12: CTRL.LOCK as a metal-only change on release 1.2
===========================================================

Release 1.3 adds CTRL.LOCK and PARAMS.REVISION 2 (``doc/interface.rst``, section Lock) to the routed
database of release 1.2 without touching a base layer. The RTL change is ``eco/lock_rtl.patch`` and the
bench change ``eco/lock_tests.patch``, both applied by make to a copy of the released sources. The logic
that the layout takes is the written patch ``eco/lock_patch.v``, whose ports are the database pins listed
in ``eco/lock_patch.tsv``. Synthesis maps it onto a Liberty of the spare masters alone
(``scripts/spare_liberty.py``), timed by ``eco/lock_patch.sdc``, and the result is 21 gates (6 AND2x2, 7
OR2x2, 3 NAND2x1, 3 NOR2x1, 2 INVx2) and the LOCK flop.

``scripts/eco_patch.py --patch-netlist`` first compares release 1.2's netlist with the synthesized
patched RTL at 10,993 points. Exactly the registers that the patch drives differ
(``dec_write_known``, ``xfer_rdata_extra[1]``, ``s_axi_rdata[16]`` and ``[17]`` of ``u_regs``), and
``u_regs/lock`` is new. It then splices the mapped patch into release 1.2's netlist and proves the result
equal to the new netlist at 10,994 points, before any spare is taken. ``flow/eco_patch.tcl`` then gives
each patch cell a free spare of its master, ``flow/eco_route.tcl`` routes the changed nets with every
other net held as special wiring, and ``flow/eco_timing.tcl`` times the five registers on the new
extraction.

.. image:: ../doc/pimd_lock_layout.png
   :width: 480
   :alt: routed layout of release 1.3, the spare cells that the change takes in red

The picture is made by ``make eco_picture`` from the ECO's DEF and its list of changes: cell density in
grey, macros in blue, each spare cell that the change takes as a red square.

Spares taken
============

Release 1.2 carries 30 groups of ten spare cells on a grid over the core. The register block's 449 named
cells have their centre at (166.6, 117.6) um, and the groups nearest to it are 20 (20.6 um), 17
(28.6 um), 18 (30.9 um), 23 (34.8 um), 11 (43.2 um), 12 and 28 (44.7 um) and 07 (56.5 um). Each patch
cell first takes the nearest free spare of its master. Spares of one master are then swapped, and a cell
moved to another free spare, for as long as the patch's wire length falls (1,180.4 um to 1,036.7 um in
two rounds).

.. list-table::
   :header-rows: 1

   * - group
     - spares taken
     - masters
   * - 20
     - 3
     - INVx2, AND2x2, OR2x2
   * - 17
     - 3
     - NAND2x1, AND2x2, OR2x2
   * - 18
     - 5
     - SDFHx1 (LOCK), NAND2x1, NOR2x1, AND2x2, OR2x2
   * - 11
     - 3
     - NOR2x1, AND2x2, OR2x2
   * - 12
     - 1
     - OR2x2
   * - 28
     - 5
     - INVx2, NAND2x1, NOR2x1, AND2x2, OR2x2
   * - 07
     - 2
     - AND2x2, OR2x2

Group 23 is near the register block too, but none of its spares shortened the patch's wire.

LOCK is ``spare_18_1``, the spare flop with the shortest way to its logic and to an ungated core_clk leaf
together (19.8 um), 10.2 um from ``clknet_leaf_20_core_clk``. Its feedback holds it, so it needs no clock
gate. The flop keeps the spare's instance name, because the frozen check counts a renamed instance as
one removed and one added cell. ``build/pimd_eco/eco/registers.txt`` maps it to ``u_regs/lock``, and the
sign-off's equivalence and RTL checks match it by that map.

Nets
====

Counted from ``build/pimd_eco/eco/nets.tsv`` before the first sign-off run, the stage must reroute 53 nets:

.. list-table::
   :header-rows: 1

   * - nets
     - what
   * - 22
     - outputs of the patch (21 gates and LOCK)
   * - 7
     - tie nets of the spare groups used
   * - 2
     - stubs: LOCK's core_clk leaf and its scan-enable net (``net381``)
   * - 17
     - database nets that the patch reads
   * - 4
     - nets that gave a register input to the patch; two are hold-buffer chains left without a load
       (``net13898``, ``net13927``)
   * - 1
     - the scan link broken for LOCK

The clock leaf and the scan-enable net keep their wiring and gain a stub on their own layers. Every other
changed net is routed anew. The routing stage reports 51 rerouted nets, 2 stubs, no routing marker and
no antenna violation, and the new wiring reaches M1 to M7 with vias V1 to V6. The two hold-buffer chain
ends keep their buffers and lose their last wire. The ``[frozen]`` table of ``signoff/pimd_eco.toml``
holds every base layer, the ports, pins, pin order and outline, and V7 to M9 wire for wire, with a bound
of 106 rerouted nets (twice 53).

LOCK enters scan chain 15 ahead of ``u_regs/fd_taps[44]``, 569 flops where it had 568. The chains now hold
568 or 569 flops, as before.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - patch
     - outcome
   * - A: the cones of the changed registers copied from the new netlist, as for release 1.1
     - 25 cells
     - the copy repeats the address decode of the register block that release 1.2 already has, and
       needs more AND2 and OR2 spares than the groups near the register block hold
   * - B: the patch written against release 1.2's nets, spares by distance alone
     - 18 gates and LOCK
     - ``s_axi_rdata[16]`` missed setup by 499 ps, then by 49 ps, in the stage's timing, because its
       gates took spares at the core's edge; the patch's tap on the core reset net ``rebuffer4816``, which
       is critical, cost core_clk 30 ps
   * - C: decodes and a reset copy with slack read, the response registers driven past their
       hold-buffer chains, mapped with timing, spares swapped and moved
     - 21 gates and LOCK
     - every patch register meets setup and hold in the stage's timing (release 1.3)

In C the patch reads the early raw decodes ``setting_hit``, ``low_word`` and ``coefficient_hit`` in
place of the late write-known term, and the reset copy ``rebuffer4403``, which has slack, in place of
``rebuffer4816``. Release 1.2's hold repair had put buffer chains ahead of the D pins of ``s_axi_rdata``.
The patch drives those D pins itself, with its own gates as the delay, and the chains are left without a
load. The patch's constraints put its late inputs next to its outputs in the mapping.

Timing of the changed registers
===============================

Slack in ps from the stage's timing on the extraction of release 1.2's database (before) and of the
ECO's (after); func setup at SS, func hold at FF and shift hold at FF.

.. list-table::
   :header-rows: 1

   * - register
     - setup before
     - setup after
     - hold before
     - hold after
     - shift hold after
   * - ``u_regs/dec_write_known``
     - 246.0
     - 57.7
     - 44.5
     - 96.1
     - 26.1
   * - ``u_regs/s_axi_rdata[16]``
     - 158.2
     - 32.1
     - 105.6
     - 87.9
     - 22.0
   * - ``u_regs/s_axi_rdata[17]``
     - 154.9
     - 67.6
     - 114.3
     - 101.8
     - 24.9
   * - ``u_regs/xfer_rdata_extra[1]``
     - 294.8
     - 200.5
     - 44.9
     - 66.1
     - 24.8
   * - ``u_regs/lock`` (``spare_18_1``)
     - 
     - 264.2
     - 
     - 82.7
     - 18.0

The worst slack of each clock in the same timing moved only where the patch lies: aclk setup at SS from
96.4 to 32.1 ps (``s_axi_rdata[16]``), core_clk setup at SS from 13.7 to 10.5 ps (a path in the
injector), shift hold from 12.1 to 11.9 ps. The clock script on the ECO database reads core_clk
insertion at 318.4 ps (318.0 before, limit 350), core_clk skew 15.6 ps (15.3) and the largest arrival
gap, solve_clk to core_clk, 73.3 ps (73.9, limit 80).

Sign-off
========

The first whole sign-off run of the change, s28, on a database rebuilt from release 1.2's sources in a
fresh build folder, passed 28 checks and failed two:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 229 s
           fail bench/runs: 13 runs (at most 12)
   PASS  frozen       11 of 11 items passed, 526 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 9410, recorded as 9693.3 (within 194)
           fail power_mw: 80.513, recorded as 86.198 (within 1.72)

The bench patch had added the lock checks as a thirteenth run, and the sign-off takes twelve at most.
They now continue two of release 1.2's twelve runs (commit ee0610c). The axi run goes on with the lock
sequence after its own checks, and reset_axi with the lock rules sequence (writable registers under
LOCK, BUSY with LOCK, CTRL's aliases and unaligned addresses, the bus reset). Each part reports its error
count, and the run ends in one verdict. ``signoff run signoff/pimd_eco.toml --only lock,design,bench``
then passed all three (run s29). The record still held release 1.1's ECO
figures, and the clean-checkout run records release 1.3's. Every other check passed, frozen among them
with 0 changes on each base layer, the ports, pins, pin order, outline and V7 to M9, and goals with no
cell added, removed, resized or moved and 53 nets rerouted (at most 106).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (s22)
     - release 1.3 (s28)
   * - setup, func, SS; FF
     - +19.2 ps; +256.8 ps
     - +16.8 ps; +256.5 ps
   * - hold, FF, func; shift
     - +17.3 ps; +12.0 ps
     - +17.3 ps; +11.8 ps
   * - power at the workload, TT
     - 80.51 mW
     - 80.51 mW
   * - IR drop, VDD; VSS
     - 1.11%; 1.15%
     - 1.11%; 1.15%
   * - worst slew, SS
     - 0.233 ns
     - 0.233 ns
   * - coverage, lines; branches
     - 98.7%; 97.4%
     - 98.6%; 97.4%

The worst setup path at SS is the same in both, from ``u_injector/active[76]`` to
``u_injector/product_cs_8[356]``, outside the patch. In s28 the launch clock's net behind
``u_injector/u_bank_gate`` reads 20.00 fF where release 1.2 reads 19.25 fF (+1.3 ps), and the XNOR net
``_065687_`` on the data path 14.34 fF against 13.99 fF (+0.6 ps), because rerouted wires now pass beside
them. Release 1.2's figure is from ``signoff run signoff/pimd.toml --only slack`` on the same rebuilt
database (19.2 ps, as in s22). The own checks on the ECO database passed the SLVT share (7.99%), the crossing
check, the scan shift (16 chains, 9,101 flops, no miss) and the four-state reset simulation, and missed
utilization (55.23%). The clock script passed. ``make eco_handoff`` built every view and passed 10 of 10
read-back checks, and ``make check_pins`` passed with the 282 pins of release 1.1's table.

From a clean checkout of ee0610c, ``make signoff --record`` (run s32, 135 minutes) rebuilt release 1.2
with the same DEF and signed it off again, built the change to the same DEF as above and gave SIGNOFF
PASS with 29 checks for ``pimd_eco``. The release run s33 (``--release``) on that database gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 720 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants
=======

The configuration's own draw caught 29 of 30 mutants and 19 of 20 in control logic (s28). Its survivors
are release 1.2's two, invisible at the ports: mutant 2 loads the read-back word into the transfer
register around its acknowledge as well, and mutant 95 loads the Gram store's read address while its
read enable is low (``runs/r11-gates.rst``). Under ``--seed 2`` the draw passes with 26 of 30 and 18 of
20 (s31), as for release 1.2. Under ``--seed 1`` it stays under the bar of 85% with 24 of 30 and 17 of
20 (s30; release 1.2 had 23 of 30). Its survivors are the changes argued for release 1.2's seed-1 draw
in ``runs/r11-gates.rst`` and ``runs/s11-seeds.rst``: a Gram register file's read enable stuck at 1 (17),
a clock mux's select (20), a bit of the coupler filter's compare (21), the FIFO's write enable in its
flush states (24), the zero writes of the Gram store's diagonal imaginary words removed (28), the load
of the transfer's write flag moved (32), the divider kept iterating (91), tx_in_ready one edge earlier
after reset (93) and the solver's range flag (95). None lies in the lock logic.

Planted faults
==============

Faults were planted one at a time in a copy of the patched RTL (``pimd_regs.v``), never committed, and
each was run through the twelve runs of the patched bench in Verilator. All 30 are caught. The second
column names the failing runs, and the part of each that reported first.

.. list-table::
   :header-rows: 1

   * - fault
     - failing runs
   * - F01 LOCK refuses nothing; F02 LOCK refuses CTRL; F04 a CTRL write with bit 1 clear clears LOCK;
       F07 LOCK refuses ALIGN; F08 SHADOW not refused; F09 FD_TAP not refused; F11 LOCK not read back;
       F12 s_axi_aresetn clears LOCK; F13 a refused CTRL write sets LOCK; F14 to F18 OUT_SAT, IRQ_EN,
       IRQ_STATUS, CAP_ADDR or CMD refused under LOCK; F19 CORR_EN not written under LOCK; F20 CORR_EN
       not written by the write that sets LOCK; F22 GAIN written although refused; F25 held registers
       refused only while BUSY; F26 reads of held registers refused; F28 IRQ_STATUS clear ignored under
       LOCK; F29 ALIGN's delay not written under LOCK
     - axi (lock part), reset_axi (lock rules part)
   * - F03 OUT_SAT clear ignored under LOCK; F05 a CTRL write during BUSY clears LOCK; F23 an unaligned
       CTRL read returns LOCK; F24 CTRL refused during BUSY under LOCK
     - reset_axi (lock rules part) only
   * - F06 an aliased CTRL address sets LOCK
     - reset_axi (lock rules part), coupler
   * - F10 REVISION left at 1; F10b REVISION constant 1 with the new read merge
     - axi (both parts), reset_axi, corners
   * - F21 a CTRL read sets LOCK
     - axi, reset_core, reset_axi, clip, solver
   * - F27 LOCK set only when CORR_EN is written 1 as well
     - axi (lock part) only

Before the lock rules sequence was added, F03, F05, F23 and F24 survived, and F06 was caught by the
coupler run only because that run writes FD_TAP 4 with bit 1 set. The lock rules sequence was written
for them (rows W2, W3 and W8 of ``doc/design_review.rst``). With release 1.2's RTL in place of the patched
RTL, the thirteen-run bench of commit b75a35a failed its lock, axi and corners runs.

The lock sequences start after the first part of their run, from a state that start_up's resets give
but with the capture and training memories as the first part left them, so only ``+test=lock`` run
alone (not listed in the design file) starts from power-up. The faults were planted in the RTL only.

Not checked
===========

- The own utilization check reads 55.23% on the ECO's database, as on release 1.2's, against 56% +/- 0.5.
  A metal-only change adds no cell, so this stays open in ``signoff/pending``.
- Release 1.2 has no metal fill (its DEF has no FILLS section), so none was redone. Filler cells stay in
  place.
- The routing stage gives the changed nets M2 to M7 (the clock stub M4 to M7), and the pin access adds
  M1, so the masks of M1 to M7 and V1 to V6 change. A change held below M6 was not tried.
