Run record r16: captures across a FIFO slip or start, repaired and laid out again
=================================================================================

Every release from 1.0 to 2.0 and pimd_t3 at its RTL freeze (475762a) report a capture as valid when the
FIFO slipped between the command and the capture's first train_clk edge, or was stopped at the command
and restarted before the coupler half. The capture unit took the slip pulse only at its first edge
(``cap_ok <= !fifo_slip``) and checked the FIFO's valid only while it wrote the coupler half. The slip
reaches ALIGN_STALE several core_clk cycles after the read side has stopped, so an UPDATE performed in
that window was taken, and its capture came from the new FIFO session, one word from the alignment that
ALIGN measured. The same held for a CAPTURE or UPDATE after a core reset, before the link's first start.

Commit 73ab8dc mends it in the sequencer. One flop, ``fifo_held``, is loaded at the perform edge of
CAPTURE or UPDATE with the FIFO's state and cleared at any later core_clk edge at which the read side is
not running or a start or slip pulse is seen, from the FIFO or still in the sequencer's event register.
At the capture's end CAPTURE_VALID takes the capture unit's verdict and this flop's, and an update whose
capture is not valid ends with RESULT = CAPTURE and keeps both banks. Layouts and sign-off runs are at 8
threads; l66 and l67 are pimd_t3 at 73ab8dc, l68 the grade at 780ba97, s77 pimd_t3 and s78 the grade at
b076bbe (the same RTL and layout inputs).

Tests
-----

Three parts continue runs of the bench, which keeps its twelve runs, and the further bench's
restart_capture is reworked to the repaired rule. On the RTL before the repair (``rtl/pimd_sequencer.v``
of a6f36fd with the rest of 73ab8dc) each fails at TAPS 3 and at TAPS 2; on 73ab8dc each passes:

==============================  =====================================================  ==========  ==========
part (run)                      what it places                                         fail lines  fail lines
                                                                                       TAPS 3      TAPS 2
==============================  =====================================================  ==========  ==========
update_window (fifo)            UPDATE performed at every edge from g - 2 to g + 16    18          14
                                of a one-cycle gap, after a clean capture and ALIGN
capture_window (reset_orx)      the same sweep with CAPTURE                            10          10
first_word (reset_core)         CAPTURE, then UPDATE, after a core reset and before    16          12
                                the link's first word
restart_capture (further)       CAPTURE from 8 edges before to 52 after an orx reset   10          10
==============================  =====================================================  ==========  ==========

Lines from the run before the repair::

   UPDATE 9 edges after the gap ended with RESULT OK, its capture spans a slip
   UPDATE 9 edges after the gap: SHADOW 0 is (0,0), was (-655,-398)
   CAPTURE before the link's first word: STATUS 0x7d, the capture began before the FIFO started
   UPDATE before the link's first word ended with RESULT OK

The updates at leads 8 and 9 are the two that are performed with FIFO_RUN already clear and ALIGN_STALE
still clear. The coupler follows the transmit output at the delay that DELAY 100 measures in the FIFO
session, so an update trained across the slip solves to OK and overwrites both banks. The three runs take
201, 169 and 68 us of simulated time at TAPS 3 (77, 24 and 51 before), and the twelve runs 19.3 s of
simulation against 16.4 s and the bound of 40 s. The simulator ran fifo, reset_orx and reset_core once
each at TAPS 3 and passed.

Where the tests are thin: the perform edges come from the AXI4-Lite timing rule, not from the design, and
the sweeps' end checks bound any constant offset. The tests place a gap and a core reset in the window,
and restart_capture an orx reset; an overflow or underflow is not placed there, which the repair covers
only because every kind of slip takes the read side out of its run state. In restart_capture FIFO_RUN and
ALIGN_STALE rose within one step of four edges, so a capture with the FIFO reading and its start not yet
reported did not occur. The bench runs use seed 1 only.

Layout
------

l66, the first layout of the repaired RTL with release 3.0's settings, met timing in the flow (core_clk
+17.3 ps at SS) but failed the clock script::

   MISS slow.core_clk-solve_clk.arrival_gap_ps 82.0 over 80.0
   NOTE slow core_clk-solve_clk worst pair u_clkrst/domain_rst_src/CLK u_clkrst/solve_rst_q/CLK

core_clk's tree came out at 318.0 ps at its latest register against solve_clk's 394.0 ps, and s72 had
already stood at 78.2 ps. The tree's hold of core_clk's latest register was raised from 327 to 335 ps
(``flow/settings_t3.tcl``, 780ba97), within its 350 ps of insertion. l67 then gave:

=================================  ============  ============
clock script, SS                   l66           l67
=================================  ============  ============
core_clk insertion, latest         318.0 ps      328.9 ps
aclk insertion, latest             309.2 ps      329.1 ps
train_clk, solve_clk insertion     381.2, 394.0  382.0, 395.8
largest gap between clock pairs    82.0 ps       70.7 ps
core_clk setup in the flow         +17.3 ps      +13.8 ps
=================================  ============  ============

Before the placement's repair the injector's sum stage stood at -36.5 ps in l67 (gate -40.7 ps) and the
solver at -134.6 ps (gate -163 ps); l61 had +3.2 ps, since the placement moves with any change of the
netlist (r15's seeds gave +6.7 to -19.2 ps). Global routing left 11 tracks over on 11 gcell edges, all
with free tracks, and detailed routing ended with no violation. The routed-database stage added 1,454
hold buffers, and the layout holds 5,614 in all, 2,786 of them on scan links (4,525 and 2,101 in s72).

.. image:: ../doc/pimd_t3_layout.png
   :width: 480
   :alt: routed layout of pimd_t3 from l67, each unit in its colour: injector red, training engine green,
         solver purple, FIFO brown, capture orange, register block blue, macros grey

The picture is written by ``make units_picture`` from l67's routed DEF.

The grade's configuration at the head was laid out in l68 with its own settings: core_clk +6.7 ps at SS
in the flow, clock gaps at most 47.8 ps, the injector's sum stage at -3.7 ps before repair (the release
placement of release 2.0 had -154.0 ps), 1 track over after global routing.

Sign-off
--------

s75 (``--only slack,electrical`` on l66) read setup +24.6 ps and hold +12.3 ps. s77 is the whole
sign-off of pimd_t3 on l67 with ``--record``::

   SIGNOFF PASS pimd_t3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed
   CLOCKS PASS
   GATE_ACTIVITY PASS

=============================  =====================  =====================
figure                         s72 (475762a, l61)     s77 (b076bbe, l67)
=============================  =====================  =====================
setup, func, SS                +29.0 ps               +20.2 ps
hold, shift, FF                +12.7 ps               +12.2 ps
power at TT, workload          83.148 mW              83.465 mW
energy per sample              67.67 pJ               67.92 pJ
IR drop, VDD and VSS           1.48%, 1.13%           1.48%, 1.13%
coverage, lines and branches   98.6%, 97.6%           98.6%, 97.6%
mutants, all and control       29 of 30, 18 of 20     28 of 30, 18 of 20
synthesized cells              73,207                 73,411
cell area                      12,494 um2             12,653 um2
utilization (own check)        56.06%                 56.42%
SLVT share (own check)         7.27%                  5.54%
scan chains                    16 of 778              5 of 779, 11 of 778
largest skew, clock script     62.9 ps                22.9 ps (train_clk)
=============================  =====================  =====================

Power rises by 0.32 mW, 0.26 mW of it in the clock class, since core_clk's tree is held 8 ps later
(``runs/r16-capture/power_compare.rst`` against release 1.4, from ``runs/r16-capture/pimd_t3_power.tsv``,
both written by ``make power_breakdown power_compare`` from s77). ``make handoff`` on l67 passed 10 of 10
read-back checks and ``make check_pins`` 280 pins.

s76 (``--only slack,electrical`` on l68) and s78, the whole sign-off of the grade on l68 with
``--record``, check the grade's configuration at the head::

   SIGNOFF PASS pimd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed
   CLOCKS PASS

=============================  ======================  =====================
figure                         s61 (release 2.0, l59)  s78 (b076bbe, l68)
=============================  ======================  =====================
setup, func, SS                +7.9 ps                 +20.0 ps
hold, func and shift, FF       +18.0 ps, +16.3 ps      +12.2 ps (shift)
power at TT, workload          96.35 mW                96.33 mW
IR drop, VDD and VSS           1.24%, 1.22%            1.23%, 1.22%
mutants, all and control       29 of 30, 18 of 20      28 of 30, 19 of 20
utilization (own check)        56.22%                  56.03%
SLVT share (own check)         11.8%                   11.98%
=============================  ======================  =====================

runs/signoff.csv now holds the grade's figures of s78 in place of those of release 2.0's s61, which stay
in the file's history at 4b02fa0.

Mutant 8 of the draw survives, which s72 caught: in ``u_orx_fifo``, the read side's valid held at 1 in
the cycle in which it sees the write side's flush. The read side's valid equals its run state in every
other cycle, and the repaired sequencer already finds a capture invalid at any edge at which the read
side is not running, so the capture unit's own check of the valid no longer changes any output. This is
reasoning on the RTL; no proof was run. The check is kept, since the repair adds and removes nothing
else. Survivors 3, 95 and 108 are those of r15. At TAPS 2 (s78) the same mutant, numbered 9, survives
beside 2 and 95.

Equivalence with release 2.0
----------------------------

``make equiv_release20`` now applies 73ab8dc's RTL diff to release 2.0's sources before it writes the
reference, and ends EQUIVALENT (about a minute). With the list of repairs left empty it found no relation
within its budget of 600 s and failed with exit 2, so the check sees the difference.
