=====================================================
r09: the OUT_SAT change as an ECO on release 1.0
=====================================================

Release 1.1 adds OUT_SAT, IRQ_STATUS.OUT_SAT and PARAMS.REVISION (``doc/interface.rst``) to the signed-off
block without a new layout. The RTL and testbench change is ``eco/out_sat.patch``. ``make eco_finish``
applies it to a copy of the released sources, synthesizes the copy with the release's script, and changes
the routed database of release 1.0 (``build/pimd/final``) as follows:

- ``scripts/eco_patch.py`` builds a combinational miter of the released netlist and the new one, with the
  registers matched by name, and lets the solver merge every pair it proves equal. A register whose next
  state is left unproved has changed. The fan-in cones of the changed and new registers are copied from
  the new netlist, and a cone stops at any database net that random simulation proposes and the solver
  proves equal, or opposite (through one inverter), to the net of the new netlist. The gates of the
  database that drive nothing afterwards are removed.
- ``flow/eco_patch.tcl`` places the new cells at the middle of the cells on their nets, with every released
  cell locked, hangs each new bus on one clock leaf, strings the new scan flops into the chains and
  repairs on the patch's nets only. Where the patch loads a released net with less than 60 ps of setup
  slack, the net's driver takes its SLVT twin (same footprint) or, for a register, an isolation buffer
  takes the patch's loads. Only the nets whose pins changed lose their wires before routing.
- ``flow/finish.tcl`` fills and streams the GDS as in release 1.0.

.. image:: ../doc/pimd_eco_layout.png
   :width: 480
   :alt: routed layout of release 1.1, the cells that the ECO added in red

The picture is made by ``scripts/eco_picture.py`` (``make eco_picture``) from the ECO's DEF and its list of
changes: cell density in grey, macros in blue, each added cell as a red square.

Attempts
========

The goals for the ECO's size were set in ``signoff/pimd_eco.toml`` from each patch before its first
sign-off run: cells added, cells removed and nets rerouted each at most twice the patch's cells.

.. list-table::
   :header-rows: 1

   * - attempt
     - patch
     - cells added, removed
     - nets rerouted
     - core_clk setup, output stage
     - outcome
   * - A: cones copied whole; the new fields in the main read multiplexer
     - 584 cells (560 gates, 24 registers), 20 changed registers
     - 611, 246
     - 1,241 (the stage's own count)
     - +1.3 ps; output stage 12.3 ps (15.3 before)
     - the read multiplexer's cone of 17 xfer_rdata bits was copied whole; the counter's carry ran across
       two clock leaves 50 ps apart; the patch's tap on tx_out_ready slowed the output buffer
   * - B: new fields read through a register of their own; database nets reused; one leaf a bus;
       isolation and SLVT twins at critical taps
     - 328 cells (287 gates, 41 registers), 20 changed registers; goal 656
     - 358, 77
     - 755 (sign-off, ``--only frozen,goals``)
     - +18.2 ps; output stage 40.8 ps
     - nets rerouted over the goal: the decode of read_known and write_known (about 100 gates) changed
       with OUT_SAT's address, and each new scan flop cut a released net
   * - C: OUT_SAT checked apart from the revision-0 access table; opposite nets reused; scan flops in
       pieces of six; a changed register's input net kept
     - 254 cells (206 gates, 7 inverters, 41 registers), 19 changed registers; goal 508
     - see below
     - see below
     - +17.9 ps; output stage 35.0 ps
     - release 1.1

In A the output stage's worst path, from tx_out_ready through the OR4 that forms the output buffer's
enable to ``u_injector/skid[7]``, lost 3.8 ps to the patch's extra load on that OR4. In C that OR4
(``remap6160``) takes its SLVT twin and the path gains 19.7 ps. The patch's own worst path, the counter
from ``out_sat_count[0]`` to ``out_sat_count[15]``, had 50 ps of skew between its clock leaves in A; in B
and C a bus has one leaf.

Result
======

The last attempt is built by commit cfd6a3c. Its first whole sign-off run, s08, passed 28 checks and failed
two:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 66.111 ps (at most 60), u_injector/out_limited$_SDFF_PP0_/CLK; 25 of 9116 pins over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pimd_eco: run once with --record, and commit it

The counter's 16 registers, the 17 of the extra read register and ``out_limited`` had all joined one leaf
(``clknet_leaf_23_core_clk``), which then drove 63 pins where the tree builder's largest leaf drove 43. A bus
of four or more registers that would load its leaf beyond that now gets a copy of the leaf's buffer on the
same branch (two such buffers). Run s09, ``--only`` the checks that the clock tree touches, then passed
clocks (16 of 16), slack, electrical, parasitics, routing, placement, structure and frozen. The record is
written by the clean-checkout run s10.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (s07)
     - ECO stage, before
     - ECO stage, after
     - sign-off s08
     - sign-off s09
   * - setup, func, SS
     - +16.7 ps
     - +15.3 ps (core_clk)
     - +17.9 ps (core_clk)
     - +23.9 ps
     - +24.1 ps
   * - output stage setup, SS
     - 
     - +15.3 ps
     - +35.0 ps
     - 
     - 
   * - hold, FF (func; shift)
     - +29.0 ps; +28.8 ps
     - +29.4 ps; +29.0 ps
     - +29.5 ps; +22.9 ps
     - +29.0 ps; +18.8 ps
     - ; +22.0 ps
   * - IR drop, VDD
     - 1.34%
     - 
     - 
     - 1.35%
     - 
   * - cells added, removed, resized, moved
     - 
     - 
     - 263, 70, 13, 0
     - 270, 70, 13, 0
     - 263, 70, 13, 0
   * - nets rerouted (goal 508)
     - 
     - 
     - 414 (own count of nets with changed pins)
     - 496
     - 495
   * - power at the workload, TT
     - 86.1 mW
     - 
     - 
     - 86.2 mW
     - 

The ECO stage times on the extraction of the database before and after it (``build/pimd_eco/eco/
slack_before.rpt`` and ``slack_after.rpt``); the sign-off's figures come from its own extraction and are
the ones that count. aclk setup fell from 107.9 to 45.0 ps in the stage's timing, since the new read register
``xfer_rdata_extra`` launches on core_clk into ``s_axi_rdata`` on aclk, a path that did not exist before; it
is timed as one core_clk cycle like the bridge's other paths.

Scan
====

The 41 new registers went into seven chains in pieces of up to six, each piece ahead of a released flop of
the core_clk tree within 30 um, so seven released nets changed for scan. The chains hold 566 to 572 flops
(9,100 in all), a spread of six where release 1.0 had one; the own scan check shifts every chain.

Not checked
===========

- ``scripts/eco_patch.py`` finds changed registers with a solver whose conflict limit (100,000) could leave a
  pair undecided; such a register is copied as if changed, which costs cells, not correctness. The proof of
  the result is the sign-off's equiv check of the final netlist against the new synthesized netlist.
- The ECO stage's count of rerouted nets covers the nets whose pins changed; the sign-off's count (495) also
  takes in removed nets and the neighbours that the router moved (31).
