========================================================
s11 and s12: DRC windows and mutants under other seeds
========================================================

The sign-off's DRC check runs the deck on 90 of the die's 450 windows, and its mutants are one draw. On the
release 1.1 database (the DEF of s09 and of the clean-checkout run s10, sha256 fd9e43cb41dd...), s11 and s12
ran ``signoff run signoff/pimd_eco.toml --only drc,mutants`` with ``--seed 1`` and ``--seed 2``, each with its
own ``--out``, on the sources of commit cfd6a3c.

.. code-block:: text

   s11  PASS  drc          3 of 3 items passed      (0 violations; 51,388 markers in 15 stock rules)
        FAIL  mutants      1 of 2 items passed
                fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
        control 85 % (at least 70), 17 of 20 caught
   s12  PASS  drc          3 of 3 items passed      (0 violations; 52,670 markers in 14 stock rules)
        PASS  mutants      2 of 2 items passed
        all 86.667 % (26 of 30), control 90 % (18 of 20)

Both draws of DRC windows found no violation. The markers lie in the rules that stock blocks break too,
which the check does not judge, as in every earlier run.

Survivors
=========

Each survivor was planted in a copy of the sources and run against the bench, and a check was written where
the specification fixes what the mutant changes. The checks are in ``eco/out_sat.patch`` (commit c8ca0b5).

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - outcome
   * - s11 103
     - ``u_orx_fifo.wr_slip`` set by an orx reset of a FIFO that never started
     - caught by reset_orx: such a reset must not set ALIGN_STALE or any IRQ_STATUS bit (Resets, orx_rst_n:
       "a slip if it had started")
   * - s11 28
     - the case match of ``if (wr_flush_sync)`` inverted in the logic of ``rd_ack``
     - equivalent: in the mutated netlist the inverted match only gates the branch in which ``rd_ack``
       holds its value, so ``rd_ack`` is the same in every state. The check added for it in reset_orx (a
       second orx reset 1 to 16 cycles after the first must leave the FIFO running again) catches a
       different fault, ``rd_ack`` held high while idle, and not this mutant
   * - s12 29
     - ``pivot_shift_r[4]`` stuck at 0
     - caught by solver: an update with PIVOT = 16 must match the model's pivot test (plan, Solve)
   * - s12 98
     - the solver's term counter not cleared when a solve stops inside a term
     - caught by solver: an update that stops with RANGE inside a term, then a normal update that must
       match the model
   * - s10 and s12 104
     - the capture-end event on two edges
     - caught by capture: a write-1-to-clear of CAPTURE_DONE placed before, at and after the capture's end
       by the edge that AXI4-Lite timing now gives
   * - s11 5
     - bit 10 of the coupler filter's value inverted in the compare with 32,767
     - equivalent: the compare depends on bits 23 to 15 only (checked over all 2^24 values)
   * - s12 28
     - bit 3 of the training engine's segment counter inverted
     - equivalent: the count first reaches 15 at the 16th segment end either way
   * - s11 17
     - a Gram register file's read enable stuck at 1
     - not visible at the ports: the extra reads refresh read data that the solver does not select
   * - s12 32, s12 90
     - the zero writes of the Gram store's diagonal imaginary words removed or misdirected
     - not visible at the ports: the solver never reads those words
   * - s11 20, s12 17
     - a clock mux's select stuck at 0
     - not visible in the functional mode, and scan mode is entered only with every reset held; it shows
       only in a gate-level shift test, where the RTL ties scan_out low
   * - s11 21
     - the FIFO's write enable also open in its flush states
     - not fixed by the specification: the same words arrive, with a restart 12 cycles sooner within the
       bound that the specification gives
   * - s11 92
     - tx_in_ready rising one edge earlier after core_rst_n
     - not fixed by the specification, which says only that tx_in_ready is low while the core side is in
       reset; the earlier sample is taken correctly
   * - s11 94
     - the solver's range flag cleared while idle
     - not reachable from the ports: the flag is cleared during the training of every update that reaches
       the solve
   * - s10 96
     - the Gram store's read address loading every cycle
     - equivalent at the ports (as in release 1.0)

With the new checks
===================

s13, s14 and s15 repeat ``signoff run signoff/pimd_eco.toml --only design,bench,coverage,mutants`` on the
sources of commit c8ca0b5 under the default seed, ``--seed 1`` and ``--seed 2``.

.. code-block:: text

   s13 (default)  mutants all 100 % (30 of 30), control 95 % (19 of 20)          PASS
   s14 (seed 1)   mutants all 83.333 % (25 of 30), control 90 % (18 of 20)       FAIL (bar 85 %)
   s15 (seed 2)   mutants all 90 % (27 of 30), control 95 % (19 of 20)           PASS
   all three      coverage 98.706 % of lines (1526 of 1546), 97.692 % of branches (635 of 650)

The checks catch mutant 104 (both draws that hold it), 103 of seed 1, and 29 and 98 of seed 2. The draw of
seed 1 still leaves five survivors in all modules, each equivalent or invisible at the ports as the table
gives, so that draw stays under the bar of 85% (25 of 30). The sign-off configuration's own draw (the
default seed) passes with 30 of 30 and 19 of 20.
