==========================================================
s55 and s58: mutants of release 2.0 under seeds 1 and 2
==========================================================

The sign-off's mutant check binds at release on its default draw. For review, the same check ran on the
RTL of release 2.0 under ``--seed 1`` (run s55) and ``--seed 2`` (run s58), with the further bench of
five runs that the sign-off configuration then listed.

.. code-block:: text

   s55  FAIL  mutants      1 of 2 items passed, 803 s
                fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)
                note: control: 85.0% by the design's own bench alone, which is what binds at a release
   s58  PASS  mutants      2 of 2 items passed, 750 s
                note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's
                      idle pins, unused reads or order of words, or scan mode
                note: all: 90.0% by the design's own bench alone, which is what binds at a release
                note: control: 90.0% by the design's own bench alone, which is what binds at a release

Seed 1 left six survivors of 30 in all modules and three of 20 in control logic, seed 2 three of 30 and
two of 20.

Survivors
=========

Each survivor was planted by hand in a scratch copy of ``rtl/`` and run against the twelve runs of the
locked bench and the five of the further bench. Every one passed all of them, so each survives as drawn.
Mutants 34 and 104 of seed 2 were also run in the sign-off's own mutated netlist of s58
(``+signoff_mutant``), and a first hand copy of 104 that left the shift count alone was not caught by the
new test, which is why the table gives the netlist's form. A test was written where the specification
fixes what the mutant changes, and an argument where it does not. The tests are in
``tests/tb/pimd_gate_tb.sv``.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - outcome
   * - s55 25
     - the FIFO's write pointer also steps in the flush states and when full, where no word is written
     - caught by restart_capture. After an orx reset with the link still running, the pointer counts
       through W_CLEAR and W_RELEASE, so the read side starts at once and delivers six words left from
       before the flush. The interface fixes the stream after a reset (the write side waits for the
       first orx_valid, then writes every cycle) and a valid capture as consecutive coupler samples
   * - s58 104
     - the scale step's halving of the largest diagonal, with its shift counts, enabled in every solver
       state
     - caught by high_level. With the largest diagonal above 2^30 the first read pass halves and counts
       after every diagonal it stores, so the shift exceeds the one of step 2 of the plan's solve and the
       coefficients move by one LSB
   * - s58 34
     - ``rd_p`` not cleared as a solve starts
     - caught by high_level. After a finished solve the next first read pass takes the p entries in place
       of the diagonal, and at a shift of two the second update ends with PIVOT where the model gives OK
   * - s55 17
     - the read enable of Gram macro 3 held high
     - equivalent at the ports. The macro then reads at the solver's address on every solve_clk edge, but
       the solver takes a macro's data only at the edge after its own read of that address
       (``pimd_solver.v:591``), and read_clk runs through the whole read pass. Only power changes, as for
       s11 17
   * - s55 20, s58 18
     - the select inverter of the solve_clk mux (s55) or the aclk mux (s58) tied low
     - not visible in the functional mode, where the mux still passes its divided or pin clock. In scan
       mode the root becomes that clock or core_clk. The plan enters scan mode only with every reset
       held, which holds the solve divider low, and the RTL ties scan_out low, so only a gate-level shift
       test can see it (as s11 20 and s12 17)
   * - s55 22
     - bit 10 of the coupler filter's value inverted in the compare with 32,767
     - equivalent. 32,768 is a multiple of 2,048, so no value crosses the bound when bit 10 flips
       (checked over all 2^24 values), as s11 5
   * - s55 29, s58 90
     - the zero writes of the Gram store's diagonal imaginary words removed (29), or the zero writer's
       word counter held at even values, so that one such word of segment 0 is written over and over
       while the training engine runs (90)
     - not visible at the ports. The solver reads only the real word of a diagonal entry (``rd_diag``
       keeps ``rd_q`` low, ``pimd_solver.v:651``), so these words are never read. Chain writes take
       priority over zero writes (``pimd_train.v:563``), and s12 32 and 90 were the same
   * - s55 33
     - the transfer's write flag inverted at every edge of the transfer clock
     - equivalent at the ports. Between the load in XF_IDLE and the perform the gate opens only for the
       XF_DECODE edge, because in XF_PERFORM it waits for solve_phase (``pimd_regs.v:587``), so the flag
       is right at perform. Only the perform logic reads it (``pimd_regs.v:470`` to 496)
   * - s55 91
     - the divider's running flag set again at an idle edge
     - equivalent. The divider is clocked only in ST_DIVIDE and reset (``pimd_solver.v:231``). After done
       the solver leaves ST_DIVIDE at the next edge, the only idle edge the divider sees, and every entry
       to ST_DIVIDE comes with ``div_start``, which reloads the running flag, count and bits before a step
   * - s55 93
     - tx_in_ready rising one edge earlier after core_rst_n
     - not fixed by the specification, which gives the edge at which tx_in_ready falls and that it stays
       low while the core side is in reset. The mutant raises it at the edge at which the registered reset
       falls. In a scratch copy of the further bench that offers samples through the release, the first
       one was taken at edge 22 against 23 on the head (core_rst_n first sampled high at 21), and every
       output of back_to_back matched the model at a latency of 12
   * - s55 95
     - the solver's range flag cleared at the first solver edge of a start, while ``start_r`` is still
       low, and not at the second
     - not reached by any test. The first edge clears the flag when the clip mask and MIN_SEG loaded at
       the last edges of the previous solve let that solve run, which holds after every update that can
       set it. See below for the one order of accesses that escapes this
   * - s58 29
     - the solver's term gate also open in ST_DIVIDE
     - equivalent at the ports. ``phase`` is 0 in ST_DIVIDE, so the extra edges only load the multiplier
       operands and step its two stages, and the next term loads them again at phase 0 before its first
       product is taken at phase 3 (``pimd_solver.v:863`` to 886). ``acc`` and ``pair`` do not change

New tests
=========

restart_capture holds orx_rst_n low for 40 core cycles while the link keeps sending, then issues a
CAPTURE at a fixed phase, sixteen times with DELAY 0, 2, ... 30. Each step opens the coupler window one
word later against the restart. Every valid capture must begin with 24 samples that the link sent in
that order, and the sweep must pass from invalid captures into at least four valid ones.

high_level runs two updates with two tones of 0.95 peak, which put the largest diagonal near 2^32 and
the shift at two. The other tests stay below 2^30, where the shift is always zero. Both results are
compared with the model.

.. list-table::
   :header-rows: 1

   * - test
     - head
     - mutant
   * - restart_capture (seed 6)
     - pass, 8 invalid then 8 valid captures, 1.5 s
     - s55 25: ``BENCH FAIL restart 2, DELAY 4: coupler capture (9092,2444) (-667,4754) (-6500,6446)
       (216,7686) ... is not a run of link samples``, six such captures
   * - high_level (seed 7)
     - pass, 1.3 to 1.6 s
     - s58 104: ``high level again: SHADOW 1 is (-114,68), the model gives (-113,68)`` and the same for
       ACTIVE 1, SHADOW 3 and ACTIVE 3
   * - high_level (seed 7)
     -
     - s58 34: ``high level again: RESULT PIVOT, the model gives OK``

Both tests also pass on the head with the simulator's random reset (``+verilator+rand+reset+1``).

.. list-table:: Survivors caught, by the hand runs of this record (the draws were not run again)
   :header-rows: 1

   * - draw
     - all modules, before
     - all modules, with the new tests
     - control logic, before
     - control logic, with the new tests
   * - s55 (seed 1)
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
     - 17 of 20
     - 17 of 20
   * - s58 (seed 2)
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 18 of 20
     - 19 of 20

Seed 1 stays below the bar of 85%, because its five remaining survivors are equivalent or invisible at
the ports as the table gives, as in s14.

The two tests add about 2.8 s to each pass of the further bench, which took 15.1 s for its five earlier
runs on the head in the same session. ``signoff run signoff/pimd.toml --only coverage -j 3`` on commit
56e7ed3 ran all seven runs of the further bench, and each passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 200 s
           lines     98.591 % (at least 90), 1609 of 1632 covered
           branches  97.595 % (at least 90), 690 of 707 covered
           note: lines: 98.6% by the design's own bench alone, which is what binds at a release
           note: branches: 97.5% by the design's own bench alone, which is what binds at a release

Open points
===========

Mutant 95 of seed 1 can be seen at the ports in one order of accesses, which no test makes. An update
that ends with RANGE from the read pass leaves the flag
set. The solver's last two edges come 3 and 7 core cycles after BUSY falls, and both load MIN_SEG. A
MIN_SEG write performed in the first solve_phase slot after BUSY falls, 4 cycles after it, with a value
above that update's count of clear segments, keeps the next start's first edge from clearing the flag.
If MIN_SEG is then lowered again, the next update that reaches the solve ends with RANGE. A test needs a
write performed in that one slot of 4 core cycles.

The argument for 95 and the cycle counts above come from reading ``pimd_sequencer.v`` and
``pimd_solver.v``, and were not simulated. That the RANGE of the update with GAIN negated comes from the
read pass was not checked either. An update at high level with GAIN negated (a trial of high_level,
not kept) ended with RANGE about 4,000 core cycles sooner than one that runs through the solve, which
fits a stop after the read pass.
