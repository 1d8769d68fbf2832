=====================
Trial of the spares
=====================

The trial is a made-up change of the register block, taken through the metal-only ECO stage onto a
routed database to show that its spare cells are reachable and routable. It is never released or signed
off, and rtl/ never holds it. The change adds one register and changes the read data of one STATUS bit:

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - name
     - meaning
   * - STATUS (0x018)
     - 7
     - UPDATE_FAILED
     - set by every failed or refused update, cleared only by core_rst_n

The RTL change is ``trial.patch``. The written patch ``trial_patch.v`` takes its inputs from register
pins alone and drives the D pins of ``u_regs/xfer_rdata[7]`` and of the new flop (``trial_patch.tsv``),
so the same files apply to any layout of the same RTL. Synthesis maps it onto eight spare gates, and the
flag takes a spare flop. The core reset is read as a ``tree`` line of the map, because the reset
register's own net has no setup slack for the patch's wire, and the layout stage takes a copy of it with
slack in the reset tree. The old read data is read ``before`` the hold-buffer chain of its register, so
that the patch's gates stand in for the chain's delay.

The trial runs on the head's routed database, ``build/pimd/final/pimd.odb``, into ``build/pimd_trial``
and ends with the report ``build/pimd_trial/report.rpt``::

   make eco_trial ECO_THREADS=4

The report fails where a taken spare is missing or still on its tie net, a changed net has no wiring,
the routing or final checks find a marker, a patch register has negative slack, or a clock's worst
slack turns negative. A database built from other RTL needs the revision of that RTL as ECO_BASE, for
example release 1.2::

   make eco_trial ECO_START=/path/to/release_1.2/final/pimd.odb ECO_BASE=5188db5

Results at the grade
====================

The trial was run on a routed database of the head at the grade (core_clk 678.2 ps), built in this
worktree with ``make build/pimd/final/pimd.gds``, first with the ECO stage as it was and then with the
spare check of ``eco/README.rst``. The database meets setup and hold at both corners (core_clk 23.5 ps
of setup at the slow corner, 17.3 ps of hold at the fast one), so the report's clock bars apply in full.

Both runs take the same nine spares and route the same nets, and the check refuses none of them:

.. list-table::
   :header-rows: 1

   * - spare
     - as
     - to its pins' middle, um
     - farthest pin, um
   * - spare_29_5 (NAND2x1)
     - eco_cell_0
     - 13.8
     - 16.1
   * - spare_29_8 (OR2x2)
     - eco_cell_1
     - 25.4
     - 72.9
   * - spare_11_6 (NOR2x1)
     - eco_cell_2
     - 22.5
     - 72.9
   * - spare_15_5 (NAND2x1)
     - eco_cell_3
     - 20.3
     - 27.9
   * - spare_15_6 (NOR2x1)
     - eco_cell_4
     - 33.8
     - 82.0
   * - spare_11_5 (NAND2x1)
     - eco_cell_5
     - 6.2
     - 28.5
   * - spare_11_7 (AND2x2)
     - eco_cell_6
     - 6.5
     - 27.5
   * - spare_26_8 (OR2x2)
     - eco_cell_7
     - 38.0
     - 82.0
   * - spare_11_2 (SDFHx1)
     - the flag
     - 8.9
     - 30.0

.. code-block:: text

   nets of the change: 22 rerouted, 2 with stubs (2 stubs), 1 left with one pin, 0 without wiring
   routing: 23 nets changed, 0 router violations, 0 DRC markers, 0 antenna violations, 0 nets with open pins
   final checks: 0 DRC markers, 0 antenna violations

   register                                        setup before  setup after  hold before  hold after  shift hold after
   u_regs/xfer_rdata[7]$_DFFE_PP_                  96.5          20.5         73.5         100.2       21.5
   u_regs/update_failed$_SDFFE_PP0P_ (spare_11_2)  -             394.7        -            52.7        24.0
   core_clk   slow    23.5          20.1         56.3         56.3
   eco report: PASS, 9 spares taken, 24 nets routed, 0 failures

The check timed each spare before it was kept. The path of the read data runs through six of the
patch's gates, and the check put it at 13.7 ps of setup at every net along it, 6.8 ps under the 20.5 ps
that the routed wires give, because a star of straight wires to each load is a little longer than the
routed trees. The taps of the transfer state's registers kept 13.7 to 42.3 ps (``_008720_``, the QN of
``xfer_state[0]``, 33.4 ps against 71.2 ps before). At the grade the third NAND2x1 comes from group 15,
20.3 um from the middle of its pins, and no tapped register misses.

Two runs with bad settings show the check refusing. With ``ECO_SPARE_REACH=5`` no spare lies near
enough, and the stage stops before timing any::

   Error: eco_patch.tcl, 1177 no spare for eco_cell_0 (NAND2x1_ASAP7_75t_R) lies within 5 um of the middle
   of its pins and keeps its nets above the margins (setup 0.0 ps, hold 12.0 ps): of 28 free spares of its
   master, 28 lie beyond the reach and none is left to time

With ``ECO_SETUP_MARGIN=60`` the four NAND2x1 spares within the reach are timed and refused in turn::

   eco: eco_cell_0 refuses spare_29_5 (14.0 um): eco_net_0 setup 13.7 ps, 96.5 before, 36.9 without its wires, floor 60.0, 2 more below their floors
   eco: eco_cell_0 refuses spare_26_5 (23.9 um): eco_net_0 setup -50.7 ps, 96.5 before, 36.9 without its wires, floor 60.0, 2 more below their floors
   eco: eco_cell_0 refuses spare_28_5 (33.9 um): eco_net_0 setup -70.2 ps, 96.5 before, 36.9 without its wires, floor 60.0, 2 more below their floors
   eco: eco_cell_0 refuses spare_25_5 (46.9 um): eco_net_0 setup -138.7 ps, 96.5 before, 36.9 without its wires, floor 60.0, 2 more below their floors
   Error: eco_patch.tcl, 1177 no spare for eco_cell_0 (NAND2x1_ASAP7_75t_R) lies within 48.0 um of the middle
   of its pins and keeps its nets above the margins (setup 60 ps, hold 12.0 ps): of 28 free spares of its
   master, 24 lie beyond the reach and 4 miss the margins (...)

A run of the stage alone at a reach of 30 um stops at eco_cell_3, the NAND2x1 whose spare lies 34.4 um
from its pins, and one at 35 um stops at eco_cell_4 (NOR2x1, 35.2 um). On this database no net that the
patch joins stood below the route stage's margins before the change, so the tolerance was not used, and
no cell moved to a second spare. The routed result of release 1.4's database, where the far NAND2x1
loaded the register block's worst path, was not rerun.
