==============================
s04: second whole sign-off run
==============================

s04 ran the sign-off command with ``--record`` on the routed database of r07 (commit c077c76), after the
fixes that s03 called for. It passed 26 checks; IR drop stays open and the electrical check failed on two
pins:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_injector/u_basis/t5_q_6[5]$_SDFF_PP0_/D 0.334 ns (at most 0.32),
           u_injector/sample_9[3]$_SDFF_PP0_/D 0.3234 ns (at most 0.32)
   open  ir
           fail drop/VDD: 8.8534 % (at most 2.5), 62 mV at u_gram[0]/u_macro (6.34, 66.624)
           fail drop/VSS: 6.2766 % (at most 2.5), 43.9 mV at u_injector/sample_8[22]$_SDFF_PP0_ (239.409, 128.52)
   SIGNOFF FAIL pimd (not signed off): 26 passed; failed: electrical; open: ir

The structure and rtl failures of s03 are gone. Setup slack at the slow corner is +5.7 ps, against +34.4
ps in s03: the netlist changed with the solver fix, and the north band's nets detour more at global
routing (core_clk -249 ps after global routing, repaired to -3.8 ps by the flow's timing, which the
sign-off's extraction puts at +5.7 ps). The two slew misses are on the same injector nets and are left to
an ECO stage on the routed database. The IR drop and the utilization stay open as signoff/pending says.

.. list-table::
   :header-rows: 1

   * - figure
     - s03
     - s04
   * - setup slack, func, SS (ps)
     - +34.4
     - +5.7
   * - hold slack, worst (ps)
     - +23.5
     - +12.0
   * - IR drop, VDD
     - 8.9%
     - 8.9%
   * - synthesized cells
     - 54,634
     - 54,776
   * - power at the workload (mW)
     - 88.0
     - 87.9
   * - checks passed
     - 25
     - 26
