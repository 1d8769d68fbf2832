==============================
s05: whole sign-off run on r08
==============================

s05 ran the sign-off command with ``--record`` on the routed database of r08 (the outline for 56%, no
north band region, the new power grid and the ECO stage; commits 20e25fe to 0fa3db4). Every check passed
on its items. ir and electrical were reported as failed only because signoff/pending still held their
rows, under which nothing failed any more:

.. image:: ../doc/pimd_layout.png
   :width: 480
   :alt: routed layout of r08, the database of s05

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pimd:electrical: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row pimd:ir: remove the row
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL pimd (not signed off): 26 passed; failed: ir, electrical

The rows pimd:ir, pimd:electrical, utilization and locked-cells were removed from signoff/pending after
this run. The size check passed against the locked planned size of 50,000 cells.

.. code-block:: text

   drop/VDD      1.3431 % (at most 2.5), 9.4 mV at hold11100 (206.955, 111.51)
   drop/VSS      1.1477 % (at most 2.5), 8.03 mV at u_capture/u_cap_tx[3]/u_macro (105.56, 122.304)
   slew/func/SS  0 pins over; worst hold9815/Y 0.2148 ns (at most 0.32)
   setup/func/SS 0.016666 ns (at least 0), tx_out_ready to u_injector/skid[3]$_SDFFE_PP0P_/D
   hold/func/FF  0.029028 ns (at least 0)
   hold/shift/FF 0.028764 ns (at least 0)

.. list-table::
   :header-rows: 1

   * - figure
     - s04
     - s05
   * - setup slack, func, SS (ps)
     - +5.7
     - +16.7
   * - hold slack, worst (ps)
     - +12.0
     - +28.8
   * - IR drop, VDD and VSS
     - 8.85%, 6.28%
     - 1.34%, 1.15%
   * - worst slew at SS (ns)
     - 0.334
     - 0.215
   * - die area (um2)
     - 42,206
     - 41,505
   * - power at the workload (mW)
     - 87.9
     - 86.1
   * - checks passed
     - 26
     - 26

Mutants
=======

s04 left four survivors. Each was applied by hand to a copy of the RTL and run through all twelve runs of
the bench before and after the testbench change of commit cbd88aa.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - caught by
   * - 20, train_clk divider output inverted at its clock mux
     - train_clk rises on the even core_clk edges after the release. Every core_clk to train_clk crossing
       hides it in simulation; only the observation FIFO's read side, which samples on train_clk, sees it
     - run fifo: two FIFO starts 0.25 and 0.75 into one train_clk period must raise irq the same number of
       core_clk edges after that period's edge (20 and 20 in the design, 20 and 22 with the mutant)
   * - 93, tx_on inverted outside CAP_RUN
     - tx_on comes up one train_clk cycle before a capture, so the capture's validity also covers the word
       before it
     - run capture: one sink stall on the edge just ahead of the first captured sample must leave
       CAPTURE_VALID set
   * - 96, Gram store read address loaded every cycle
     - nothing at the ports: the macro reads its address only while the read enable is high, and the enable
       is set by the same condition in the same cycle
     - equivalent; not caught
   * - 104, capture-end event held for two core_clk cycles
     - only whether a write-1-to-clear of IRQ_STATUS.CAPTURE_DONE in the cycle after the event takes effect
     - not caught: the interface specification does not fix the core_clk cycle of an AXI write relative to
       an event, so no test written from it can tell the two apart

The same commit corrects the fifo run's phase stretch, which had left three of its four FIFO starts at
one phase; they now land at 0.04, 0.32, 0.57 and 0.81 of a train_clk period.

The bench and mutant checks of s05 ran on a working copy of the testbench between commits, while these
checks were being written, so their figures are not those of a commit. The mutant check caught 30 of 30
over all modules and 18 of 20 in the control logic, with 96 and 104 left.
