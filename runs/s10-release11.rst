==========================================================
s10: make signoff from a clean checkout, releases 1.0 and 1.1
==========================================================

s10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit cfd6a3c, with an empty build
folder, from 04:23 to 05:47 (84 minutes). It synthesized and laid out release 1.0 from the released sources
and scripts, signed it off, ran the own checks and the clock script on it, then applied the ECO of release
1.1 to that database, signed the ECO off and ran the own checks and the clock script on it. Both routed DEFs
are identical to those of the development builds (sha256 f8432968da0b... for release 1.0, as in s06, and
fd9e43cb41dd... for release 1.1, as in s09), since every stage runs at a fixed thread count.

.. code-block:: text

   SIGNOFF PASS pimd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed
   CLOCKS PASS
   eco: patch of 254 cells and 255 nets, 41 new registers
   eco: 263 cells added, 13 resized, 0 moved, 70 removed, 414 nets rerouted, 45 s
   SIGNOFF PASS pimd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   VT_SHARE PASS
   UTILIZATION PASS
   CROSSINGS PASS
   SCAN_SHIFT PASS
   RESET_X PASS
   own checks: 5 passed, 0 failed
   CLOCKS PASS

The record added the rows of ``pimd_eco`` to ``runs/signoff.csv``; those of ``pimd`` were written again
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func (SS; FF)
     - +16.7 ps; +255.8 ps
     - +24.1 ps; +233.4 ps
   * - hold, FF (func; shift)
     - +29.0 ps; +28.8 ps
     - +29.0 ps; +22.0 ps
   * - IR drop (VDD; VSS)
     - 1.34%; 1.15%
     - 1.35%; 1.15%
   * - worst slew
     - 0.215 ns
     - 0.278 ns (``xfer_rdata_extra[1]/SE``, limit 0.32)
   * - power at the workload, TT
     - 86.1 mW
     - 86.2 mW
   * - cells (sign-off size check)
     - 54,603 (54,776 synthesized)
     - 55,247 (55,355 synthesized), 9,100 registers
   * - frozen: added, removed, resized, moved; nets rerouted
     - 
     - 263, 70, 13, 0; 495 (goals 508)
   * - utilization; SLVT share
     - 55.88%; 4.5%
     - 55.95%; 4.54%
   * - skew, worst domain (SS)
     - 17.2 ps (solve_clk)
     - 21.9 ps (core_clk)
   * - insertion, core_clk and aclk (SS)
     - 313.8 ps; 318.5 ps
     - 322.5 ps; 318.3 ps
   * - launch and capture gap, worst pair (SS)
     - 51.5 ps
     - 51.2 ps (solve_clk to core_clk)
   * - coverage; mutants
     - 98.5% / 97.5%; 30 of 30, 18 of 20
     - 98.4% / 97.5%; 30 of 30, 18 of 20

The worst slew of release 1.1 is on the scan enable of a new register, whose branch of the scan_en tree
gained the new flops; it is 87% of the limit. The ECO's checks of the testbench that came after s10
(commit c8ca0b5) change no RTL and no layout; s13 to s15 ran design, bench, coverage and mutants with them
(``runs/s11-seeds.rst``).

s16 is the release run of the sign-off command, ``signoff run signoff/pimd_eco.toml --release``, on the
release 1.1 database (the DEF of s10), started at commit 9e66b33, whose patch and testbench hold the checks
of c8ca0b5. It compares its figures with the record of s10.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pimd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
