=============================
s03: first whole sign-off run
=============================

The first whole run of the sign-off command was made on the routed database of r03 at commit 565528e. It
passed 25 checks and failed four:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
           fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
           fail constant_output: 2 constant outputs ...: s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 7 unread inputs ...: s_axi_wdata[13], s_axi_wdata[14], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.8927 % (at most 2.5), 62.2 mV at u_gram[0]/u_macro (6.34, 66.624)
           fail drop/VSS: 5.3184 % (at most 2.5), 37.2 mV at u_gram[2]/u_macro (35.716, 66.24)
   FAIL  rtl          5 of 6 items passed
           fail registers: 924 of 9199 registers' next states differ from the RTL: u_solver.diag[0][0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pimd: run once with --record, and commit it

An earlier attempt on the same layout had stopped in the netlist reader, because three clock-root buffers
had the names of their output nets; the nets now take a ``_net`` suffix (commit 565528e).

Causes and fixes:

- structure: the lockup latches, the response bits that OKAY and SLVERR leave at zero and the write-data
  bits that no register holds are what the design intends, and now stand under ``[[allow]]`` with their
  reasons (commit 51aea64).
- rtl: every differing register belongs to the solver's register files. A write at an index past the end
  of a file is dropped in the RTL but wraps in the netlist; the check compares from any start state, so
  unreachable indices count. The write enables now include the range test (commit f031ff4).
- ir: the average drop on VDD was 15 mV with 88 mW of power, of which 67 mW is in the macros. A denser
  M7 and M8/M9 mesh and M6 straps over the macros (commit b379992) brought the average to 2.2 mV on the
  same netlist, but the worst point, at a Gram store register file, stayed at 8.8% (run r04).
- record: the next whole run is made with ``--record``.

Figures of s03 that later runs are compared with: setup slack +34.4 ps (func, SS), hold slack +23.5 ps
(shift, FF), 54,634 synthesized cells, 88.0 mW at the workload, coverage 98.5% of lines and 97.5% of
branches, 29 of 30 mutants and 17 of 20 control mutants caught, 0 DRC violations beyond the stock
markers, 0 router violations.
