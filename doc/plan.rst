==========================
Manali-PIMD specification
==========================

Manali-PIMD (level and top module ``pimd``) is a PIM predistorter for one transmit path of an FDD radio
unit. It corrects the intermodulation that the antenna's passive nonlinearity puts inside the transmit
band. The transmit stream passes an injector that adds a third- and fifth-order memory polynomial of the
stream itself. The block also captures the transmit output and the coupler signal from the observation
receiver, trains a model of the path from those captures and installs the new coefficients without
interrupting the stream.

The block is implemented flat on ASAP7 at 1474.56 MHz (release 2.0; releases 1.0 to 1.4 at 1228.8 MHz).
The three-tap derivative ``pimd_t3`` (release 3.0) runs at 1228.8 MHz (Three-tap derivative). The register interface is in ``interface.rst``,
which also gives everything that is visible at the ports.

Data flow
=========

The transmit stream enters on the west edge, one complex sample per core_clk cycle, and leaves on the east
edge. For every sample the injector computes

.. math:: u(n) = x(n) + \sum_k c_k \, \phi_k(x, n)

where :math:`\phi_k` are the basis terms defined under Arithmetic and :math:`c_k` the coefficients of the
active bank.

An update runs in four steps.

1. Capture. 4,096 injector output samples and 4,096 coupler samples are written into sixteen
   256x64 macros, two samples a word. The coupler capture starts later than the transmit capture by the
   programmed alignment delay.
2. Training. The coupler samples are filtered by an 8-tap fractional-delay filter, scaled by a complex
   gain and turned into basis terms. For each segment of the capture the training engine accumulates the
   Gram matrix :math:`R = \sum \phi^H \phi` and the cross-correlation :math:`p = \sum \phi^H d` with
   :math:`d = u - y'`, and writes the sums into the Gram store.
3. Solve. The solver adds up the segments whose coupler samples did not clip, solves :math:`R c = p` by
   an LDL\ :sup:`H` factorization and writes the coefficients into the shadow bank.
4. Swap. The active bank loads the shadow bank on one core_clk edge.

The fit is a postinverse: the coefficients that map the observed signal back to the transmit signal are
applied to the transmit signal ahead of the antenna.

Size
====

The parameter ``TAPS`` (taps per order, default 2, range 1 to 3) sets the size.

.. list-table::
   :header-rows: 1

   * - TAPS
     - basis terms B
     - entries E
     - segments S
     - segment length
     - Gram words 2ES
     - leading samples
   * - 1
     - 2
     - 5
     - 16
     - 256
     - 160
     - 7
   * - 2
     - 4
     - 14
     - 16
     - 256
     - 448
     - 8
   * - 3
     - 6
     - 27
     - 8
     - 512
     - 432
     - 9

B is 2 TAPS, E is B(B+1)/2 + B, and the number of leading samples is TAPS + 6 (see Training and Clip flags).

The first synthesis of the whole design (``make taps-counts``, commit 08c72ea) gave these cell counts,
so TAPS stays at 2, the value nearest 50,000 cells:

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flops
     - SLVT share
   * - 1
     - 39,314
     - 6,806
     - 4.2%
   * - 2
     - 55,078
     - 9,059
     - 5.7%
   * - 3
     - 75,109
     - 12,136
     - 7.7%

Arithmetic
==========

Every operation below is exact integer arithmetic on two's complement values. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``sat_n(v)`` limits v to the n-bit signed range,
and ``trunc(a / b)`` divides and rounds toward zero. A complex product
:math:`(a + jb)(c + jd)` has the real part ``a*c - b*d`` and the imaginary part ``a*d + b*c``, each
formed exactly before any shift. The conjugate negates the imaginary part.

The reference model in ``tests/model/pimd_model_pkg.sv`` implements this section bit for bit.

Basis terms
-----------

The injector and the training engine use the same scaling and saturation. For a 16-bit sample
(xi, xq):

.. code-block:: text

   a  = xi >>> 4                       12-bit signed
   b  = xq >>> 4
   m  = a*a + b*b                      0 to 2^23
   e2 = min(m >> 11, 2047)             11-bit unsigned, the only saturation
   e4 = (e2*e2) >> 11                  0 to 2046
   t3 = ((a*e2) >>> 11, (b*e2) >>> 11) 12-bit signed
   t5 = ((a*e4) >>> 11, (b*e4) >>> 11) 12-bit signed

The basis vector of sample n has B terms, ordered by order and then by delay:
:math:`\phi_k(n) = t_3(n-k)` for k = 0 to TAPS-1 and :math:`\phi_{TAPS+k}(n) = t_5(n-k)` for k = 0 to
TAPS-1. Delays count accepted samples, not clock cycles, and samples before the first one after a reset
count as zero.

A full-scale sample (-32768, -32768) gives a = b = -2048, m = 2^23, e2 = 2047, e4 = 2046 and
t3 = (-2047, -2047) and t5 = (-2046, -2046).

Correction
----------

A coefficient is a complex pair of 12-bit signed integers (cr, ci). Its value is c/2^15, so the full
range of a coefficient is a correction of one sixteenth of full scale for each full-scale basis term.

.. code-block:: text

   P_k  = c_k * phi_k(n)                       complex, 25-bit parts
   S    = sum over k of P_k                    complex
   corr = (S.re >>> 11, S.im >>> 11)
   u(n) = (sat_16(xi + corr.re), sat_16(xq + corr.im))

With the correction disabled (CTRL.CORR_EN = 0) the products are zero and u(n) = x(n), with the same
latency.

From release 1.1 the stage that forms u(n) also registers whether sat_16 limited I or Q, and that flag
follows the sample through the two-entry output buffer. A limited sample that leaves is counted in
OUT_SAT and sets IRQ_STATUS.OUT_SAT, so software can see when the correction drives samples past the
DAC's range (``interface.rst``, Output saturation). The flag adds no logic to the sample's own path.

Coupler correction
------------------

The coupler sample y(n) is filtered by a real 8-tap filter with programmable taps h_0 to h_7 (12-bit
signed, value h/1024) and scaled by a programmable complex gain g (12-bit signed parts, value g/1024).

.. code-block:: text

   v(n)  = (sat_16((sum_j h_j*yi(n-j)) >>> 10), sat_16((sum_j h_j*yq(n-j)) >>> 10))   j = 0 to 7
   w     = g * v(n)                                   complex, exact
   y'(n) = (sat_16(w.re >>> 10), sat_16(w.im >>> 10))
   d(n)  = u(n) - y'(n)                               17-bit signed parts

The filter is causal, so its group delay adds to the alignment that software programs. After reset
h_0 = 1024, the other taps are 0 and g = 1024 + 0j, which gives y'(n) = y(n). A two-point linear
interpolator was rejected because its gain at a half-sample offset falls to cos(pi f / fs) at the sample rate fs, which
the single complex gain can't correct across a wide carrier spacing. Software designs the taps for the
occupied band and the measured fractional delay. Over the occupied band, the filter's gain and delay error
must stay below the intermodulation level that is being corrected.

Training
--------

The training engine runs over samples n = LEAD to 4095 of the capture, where LEAD = TAPS + 6. Samples 0
to LEAD-1 are history only: they feed the filter (7 earlier samples) and the memory taps (TAPS-1 earlier
basis terms) of the first trained samples. The basis terms are those of y'(n).

Segment s covers samples s*SL to s*SL + SL - 1, where SL is the segment length, so segment 0 holds SL -
LEAD trained samples and the others SL. For each segment, with entries ordered as R(0,0), R(0,1) ...
R(0,B-1), R(1,1) ... R(B-1,B-1), then p(0) ... p(B-1):

.. code-block:: text

   R(i,j) += conj(phi_i(n)) * phi_j(n)     i <= j
   p(i)   += conj(phi_i(n)) * d(n)

Each sum is a complex pair of 48-bit signed accumulators, cleared at the start of each segment. No
sum can overflow 48 bits. At the end of each segment the engine writes entry e of segment s, part q
(0 real, 1 imaginary), sign-extended to 64 bits, to Gram store word a = 2(sE + e) + q, which is row
a mod 128 of macro u_gram[a / 128].

Clip flags
----------

A coupler sample is clipped when its I or Q is -32768 or +32767. A clipped sample at index m taints
samples m to m + LEAD, because every trained sample up to LEAD samples later reads it through the
filter or a memory tap. A segment is clipped when it holds a tainted trained sample. The capture unit
forms the segment clip mask while it writes, so no flag is stored in the macros.

Solve
-----

The solver works on integers. A sum of two products is formed exactly (65 bits) before it is shifted,
and other intermediate values fit 64 bits. A value saturates when it lies outside the n-bit range, so
sat_32 passes -2^31, and each step that saturates stops the update with result RANGE. The two min()
limits below are clamps and never stop an update. In step 3 an accumulator of 2^43 or more in magnitude
always saturates L, so the solver stops with RANGE without dividing.

1. Combination. T_e is the sum of entry e over every segment whose clip bit is clear, and n_seg is the
   number of such segments. If n_seg is below MIN_SEG the update stops with result SEGMENTS.
2. Scaling. M is the largest real part among the diagonal entries R(i,i). The shift sh is the smallest
   value of 0 or more for which M >> sh is below 2^30. Then R'(i,j) = T >>> sh for both parts of every
   R entry, and p''(i) = sat_32(T >>> (sh + 3)) for both parts of every p entry. Saturation of p'' stops
   the update with result RANGE. For i > j, R'(i,j) is the conjugate of R'(j,i).
3. Factorization, for j = 0 to B-1, with L(i,j) in Q.20 (32-bit signed parts) and D(j) an integer:

   .. code-block:: text

      acc  = R'(j,j).re
      for k < j:
          q    = min((L(j,k).re^2 + L(j,k).im^2) >> 20, 2^31 - 1)
          acc -= (q * D(k)) >> 20
      D(j) = acc
      if D(j) <= 0 or (D(j) << PIVOT_SHIFT) < R'(j,j).re: stop with result PIVOT
      for i > j:
          acc = R'(i,j)                                   complex
          for k < j:
              w    = L(i,k) * conj(L(j,k))                complex, exact
              w'   = (sat_32(w.re >>> 20), sat_32(w.im >>> 20))
              acc -= ((w'.re * D(k)) >>> 20, (w'.im * D(k)) >>> 20)
          L(i,j) = (sat_32(trunc(acc.re * 2^20 / D(j))), sat_32(trunc(acc.im * 2^20 / D(j))))

   Saturation of w' or L stops the update with result RANGE. The pivot test compares the whole 64-bit
   value of D(j) shifted left, so it can't overflow.

4. Forward substitution, for i = 0 to B-1:

   .. code-block:: text

      acc  = p''(i)
      for k < i: acc -= ((L(i,k) * z(k)).re >>> 20, (L(i,k) * z(k)).im >>> 20)
      z(i) = sat_32(acc)

5. Diagonal: w(i) = sat_32(trunc(z(i) * 2^30 / D(i))) for both parts, in Q.30.
6. Back substitution, for i = B-1 down to 0:

   .. code-block:: text

      acc   = w(i)
      for k > i: acc -= ((conj(L(k,i)) * b(k)).re >>> 20, (conj(L(k,i)) * b(k)).im >>> 20)
      b(i)  = sat_32(acc)

7. Rounding. For each part, f = b >>> 16. If f lies outside -2048 to 2047 the update stops with result
   COEF. Otherwise c = min((b + 2^15) >>> 16, 2047).

The coefficients c_0 to c_{B-1} then go to the shadow bank, in basis order. The factor 2^16 is 2^30 from
the Q.30 solution, less 2^11 from the basis scale and 2^3 from the pre-shift of p, which gives the
coefficient scale of 2^15.

A stopped update leaves both banks as they were.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - sinks
   * - core_clk
     - pin, north edge
     - 813.8 ps (pimd_t3), 678.2 ps (pimd)
     - injector, capture packer, configuration registers, sequencer, core half of the bridge, dividers
   * - train_clk
     - core_clk divided by 2
     - 1627.6 ps (pimd_t3), 1356.4 ps (pimd)
     - capture macros, FIFO read side, training engine, Gram store writes
   * - solve_clk
     - core_clk divided by 4
     - 3255.2 ps (pimd_t3), 2712.8 ps (pimd)
     - solver, Gram store reads
   * - aclk
     - pin, north edge, 2:1 with core_clk
     - 1627.6 ps (pimd_t3), 1356.4 ps (pimd)
     - AXI4-Lite slave, aclk half of the bridge
   * - orx_clk
     - pin, south edge, asynchronous
     - 1627.6 ps (pimd_t3), 1356.4 ps (pimd)
     - FIFO write side

Both divider flops are clocked by core_clk and held while the registered core reset is asserted. On the
first core_clk edge after the release both rise, so every solve_clk rising edge falls on a train_clk
rising edge: the divide-by-4 flop toggles only on edges at which the divide-by-2 flop is low. Each
divided clock is a generated clock on the output of its clock mux, with edges 1, 3, 5 of core_clk for
train_clk and 1, 5, 9 for solve_clk.

Mode ``func`` is the functional mode (scan_mode = 0). Mode ``shift`` is scan shift at 100 MHz
(scan_mode = 1): the four clock muxes select the core_clk pin, so every flop sees one shift clock,
``scan_clk`` in the shift constraints. scan_mode changes only with core_clk stopped and all three resets
asserted, and functional operation after shift starts with all three resets.

Clock gates
-----------

From release 1.2 every register bank that shares a load enable and holds most cycles is clocked through
a clock gate (``pimd_clock_gate``, an ICG cell with its test enable on scan_en), so that its flops and the
clock wires below the gate are still while it holds. The function at the ports is that of release 1.1
in every cycle. Banks that load on every edge while their unit runs get no bank gate: the Gram
accumulators and their segment-end shift sit under the training engine's unit gate alone, which is open
for the whole run, and the FIFO read side, the capture unit's odd-sample delay, the Gray pointers and
synchronizers and each unit's run control keep a free clock. A bank of fewer than eight flops keeps its
enable multiplexer, and so does CAP_ADDR. No SRAM clock pin is gated. The gates aim at 5% less power than
release 1.1 on the workload run of the sign-off (86.2 mW at TT), whose update overlaps the sustained
stream.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - gate
     - enable
     - registers
     - flops
   * - injector (since release 1.0)
     - core_clk
     - input, basis, product, output
     - advance, a register of the output handshake, or the reset pin
     - the pipeline stages
     - 1,465
   * - injector (since release 1.0)
     - core_clk
     - history, bank
     - advance with a valid basis term; a swap
     - delay line, coefficient banks
     - 144
   * - training engine
     - train_clk
     - unit
     - start, done or the unit reset
     - accumulators and their shift, coupler line, tap filter and gain, basis terms, products, tokens,
       sample issue
     - 2,604
   * - training engine
     - train_clk
     - config
     - reset, or the first cycle of start
     - copies of FD_TAPS and GAIN
     - 120
   * - training engine
     - train_clk
     - sample, align, corrected, terms
     - token valid, the unit enable with the even phase, the odd phase, basis valid (the phase register
       is held low while the unit is idle)
     - sample holds, alignment pipeline, corrected sample, basis terms
     - 424
   * - training engine
     - train_clk
     - gram
     - the unit enable while idle, at the last token, or while shifting or zeroing
     - Gram write address, data and counters
     - 89
   * - solver
     - solve_clk
     - unit
     - start, done or the unit reset
     - state, job and read control, setting copies, results
     - 74
   * - solver
     - solve_clk
     - read, term, divider, file
     - reset or the states that use each bank, up to the state that takes the last word from the read
       pipeline
     - read pipeline, term accumulator and multiplier, divider, the working file and coefficients
     - 1,842
   * - sequencer
     - core_clk
     - status, count, shadow
     - reset or the events that write status, the update count, idle or copy
     - captured, valid, clip mask, segments, update cycles, cycle count, shadow bus
     - 82
   * - register block
     - aclk
     - bridge
     - a held request in idle, or the acknowledge while waiting
     - bridge request, address, data and responses
     - 72
   * - register block
     - core_clk
     - transfer, taps, gain, align, setting, out_sat
     - reset, each step of a transfer, or a write to the register; for OUT_SAT also a limited sample
     - transfer and decode registers, read-back, FD_TAPS, GAIN, ALIGN, CTRL, MIN_SEG, PIVOT_SHIFT,
       IRQ_EN, OUT_SAT
     - 297
   * - capture unit
     - core_clk
     - half, pack
     - capture running, in each phase of train_clk
     - packer halves and words
     - 96
   * - capture unit
     - train_clk
     - capture, readback, engine read
     - reset, start, a capture state other than idle (running or done) or a pending clip flag; the
       read-back request or its registered copy; an engine read pending
     - capture words, pointers, trigger and clip flags, read-back, engine read data
     - 312
   * - observation FIFO
     - orx_clk
     - one for each word
     - write pointer on the word, in idle or run
     - one storage word
     - 16 x 64

The rules for each enable follow from the handshakes and the trees.

- Each enable includes its bank's reset, because a synchronous reset needs a clock edge.
- A unit enable is the unit's start, done or reset. The gate then stays open until the start and done
  handshake has returned to idle, so done can fall after start falls, and a unit that ends an update
  with an error status is left idle.
- A unit enable and a bank enable are combined in front of one gate, so every path from a root to a
  flop passes one gate. Where a bank enable can be high only while the unit runs, it stands alone.
- An enable into a train_clk or solve_clk gate comes from a core_clk register that obeys the phase rule
  (start from the sequencer, the read-back request), from a register of the same divided clock, gated or
  free (the unit resets train_rst and solve_rst among them), or from a few gates of these. A phase-rule
  register changes at the core_clk edge after the divided clock's rising edge (its falling edge for
  train_clk, a quarter period in for solve_clk), while the gate's latch is open, and a divided-clock
  register changes just after that clock's rising edge, so RTL and gate-level simulation open the gate on
  the same edge. An enable from core_clk has one core_clk period, less the gate's earliness, to arrive.
- Each enable is a register or a few gates of registers, because it is timed to the gate's clock pin,
  which is earlier than the flops' by the gate's own subtree. The timing sign-off checks each enable at
  its gate as a clock-gating check, apart from the 80 ps rule for register pairs.
- A bank loaded some edges after the state or request that starts it (the read pipelines of the Gram
  store and of the capture macros) keeps its gate open until its last stage has loaded.
- In scan shift scan_en opens every gate.

The settings that the training engine and the solver copy (FD_TAPS, GAIN, MIN_SEG, PIVOT_SHIFT, the
clip mask) are taken only while their gates are open, at the start of an update. This relies on
writes to those registers being refused while BUSY is set, and on the clip mask changing only during a
capture.

In the layout every gate with more than 250 registers is split into copies with the same inputs, one
for each group of its registers by location, so that each copy drives a subtree no deeper than the
ungated registers of its clock. The tree builder balances gated and free sinks within each clock. The
divider flops stay on a tap at the core_clk pin, ahead of the core_clk tree and outside its balancing,
so that each divided tree has about 150 ps for its mux, gate and distribution within the 80 ps rule. The
clock script reports the insertion of each gated branch and the launch and capture arrivals at every
register pair between core_clk, train_clk, solve_clk and aclk, against the specification's limits:
skew within a domain at most 80 ps, insertion at most 350 ps for core_clk and aclk and 420 ps for the
divided clocks, and arrivals within 80 ps at every such pair. A gate adds 45 to 75 ps at SS to its
branch, so the divided trees have room for one gate level and no more.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - crossing
     - structure
     - timing
   * - aclk and core_clk
     - four-phase request and acknowledge registers
     - single cycle of core_clk
   * - core_clk, train_clk, solve_clk
     - registers, with the core side told the divider phase
     - single cycle of the faster clock
   * - orx_clk to train_clk
     - 16-word FIFO in flops, 5-bit Gray pointers through two-flop synchronizers
     - set_max_delay of one orx_clk period (1627.6 ps at pimd_t3, 1356.4 ps at pimd) on pointers and
       data words, false path for hold
   * - core reset to orx_clk
     - reset synchronizer
     - holds the FIFO write side in flush

No path among core_clk, train_clk, solve_clk and aclk is false or multicycle. The aclk domain talks only to
core_clk. A core_clk register that feeds a divided domain loads only in the core_clk cycle that begins with that
domain's rising edge, so it changes half way through the divided cycle and is sampled at the next divided
edge. A pulse from a divided domain is taken on the core side only in that same cycle, except by the
sequencer's check of the FIFO over a capture (Sequencer to units). Loading at the
divided clock's own edge is avoided because the divided clock is a flop output: in RTL simulation a
divided-domain flop would see the new value at that edge, where silicon sees the old one.

Observation FIFO
----------------

Each Gray pointer reaches the other side one to three periods late: its register, up to one period of
wire (the set_max_delay bound), and two synchronizer stages. The write side therefore sees a read up to
three orx_clk periods after it happens, and the read side sees a write up to three train_clk periods
later. Both clocks run at 614.4 MHz (pimd_t3) or 737.28 MHz (pimd), so a full round trip takes up to six periods plus one period of
phase, about eight in all.

The read side starts when it sees a fill of six words. By then up to three more words have been written,
so the fill is 6 to 9. It then reads one word a cycle while one word a cycle is written, and the fill
stays within that window, less up to two words of frequency offset over a capture. Sixteen words leave
about five words of margin at each end of the window: an underflow needs the fill to fall by six and an
overflow needs it to rise by seven. Each side acts on the other side's pointer only after its
synchronizer, so at the ports the FIFO slips after about 5.0 to 6.0 words of drift with orx_clk slow and
6.0 with it fast, timed on the irq pin by the testbench at several start phases; the testbench requires
at least 4.5. The
latency from write to read varies by up to two words between starts, which is why every start sets the
alignment-stale status (see ``interface.rst``).

Floorplan
=========

The block is laid out in four bands from north to south, following the data flow.

1. The injector runs west to east along the north edge, from the transmit input pins to the transmit
   output pins, with the register block, the sequencer and the clock entry at the middle of the north
   edge. The clock dividers and muxes sit beside the core_clk pin. The band above the transmit capture
   row is as tall as the share of the logic that these units hold (27.1 um, and 27.66 um from release
   1.4, see Outline), but no placement region holds them there: the pins and their connections do. A region pulled the cells that the injector
   shares with the capture row up to 120 um at legalisation and cost 170 ps of setup
   (``runs/r08-closure.rst``).
2. The transmit capture row holds u_cap_tx[0..7]. Its west end leaves a 20 um gap through which the
   coefficient bus runs north from the solver to the injector's banks. From release 1.4 the gap carries
   a soft placement blockage. At the smaller outline the placer filled it with solver logic and moved
   the injector into the corner east of the capture row, which lengthened the solve_clk tree and opened
   the gap between its arrivals and core_clk's to 89.3 ps (run s34, ``runs/r13-area.rst``).
3. The middle band holds the training engine between the two capture rows that it reads. The Gram store,
   as two facing pairs side by side, and the solver sit at its west end.
4. The coupler capture row holds u_cap_orx[0..7] along the south edge as two pairs to the west and two to
   the east. The observation pins and the FIFO take the free span in the middle.

The capture macros are placed in pairs, one R0 and one MY, so that each pair faces its M4 pins into a
shared channel of about 12 um, which carries a soft placement blockage. Signals route on M1 to M7; the
power grid has M1 and M2 rails, M5, M6 and M7 straps, straps over every macro, and an M8 and M9 mesh fed
from the block's M9 pins.

Power grid
----------

The grid is sized from the current of the sustained transmit workload. The sign-off run s04 measured
87.9 mW there, of which the macros take 28 mW (1.5 mW for each capture SRAM and 1.0 mW for each register
file). At 0.7 V that is 126 mA on each rail, or 3.2 uA/um2 on average over the core, and about twice as
much in the injector and along the transmit capture row. The static drop may be at most 2.5% of the
supply, 17.5 mV on each rail, counted from the block's own M9 pins. It is shared out as follows.

.. list-table::
   :header-rows: 1

   * - part
     - share (mV)
     - size
   * - M1 and M2 rails with their via stacks to M5
     - 5
     - 0.018 um rails, a stack at every M5 strap
   * - M5 straps
     - 3
     - 0.216 um every 5.4 um
   * - M6 and M7 straps
     - 4
     - 0.288 um every 10.8 um on M6, 0.544 um every 21.6 um on M7
   * - M8 and M9 mesh
     - 1
     - 1.6 um every 10.8 um on both layers, pins on M9
   * - macro connections
     - 4.5
     - see below

Each layer is sized so that a strap fed at both ends, carrying the current that its pitch collects,
drops less than its share (j r L\ :sup:`2` / 8). The via stack from an M5 strap down to a rail has one
cut on each of V2, V3 and V4 (46 ohm), so it is the M5 pitch that sets the rail part. With M5 every
10.8 um the stacks at the east end of the injector carried up to 0.1 mA each (5 mV), and together with
the thin M5 straps they dropped over 20 mV there (``runs/r08-closure.rst``). Each rail feeds the two
rows beside it, so at 5.4 um a stack carries 9 uA on average and half the former peak.

M8 and M9 carry no signals, so their mesh is dense and wide, and the first and last straps of each net
lie within 8.1 um of the core edges. An edge cell otherwise hangs on its rails and M5 and M6 straps for
up to 30 um (s04). The two nets alternate every 5.4 um, VSS first, so each layer's offset (the first
VSS strap's centre line from the core edge) is set from the core dimension across it. M9 keeps the
1.0 um offset of the earlier releases. On M8 the 1.0 um offset would leave the last VDD strap more than
8.1 um from the north edge, so M8 takes (core height - 15 x 10.8) / 2: 2.43 um on release 1.4's 166.86 um
core, and 2.7 um on release 2.0's 167.40 um core, which puts the VSS straps 2.7 um and the VDD straps
8.1 um from the south and the north edge. The
floorplan check measures these distances on the placed design. Every M9 strap is a block pin along its whole length, and the sign-off feeds each
rail over all of its M9 pin shapes; the chip's grid is expected to do the same.

A register file's whole current enters the grid near the middle of the macro. Each register file
therefore gets M5 straps every 2.16 um, M6 straps every 5.4 um and M7 straps every 4.32 um over it,
joined to the M8 mesh. Without them the current of a register file ran along one M6 strap to the next
M7 strap, 8.6 um away, and dropped 19 mV there alone (``runs/r08-closure.rst``). The capture SRAMs keep
M5 straps every 4.32 um only, because M6 and M7 over them take the tracks that the capture buses use to
leave their pin channels (run r06).

These shares are design aims; the measured drop is what is signed off. With this grid the release run s07
measured a static drop of 1.34% on VDD (9.4 mV, at a hold buffer just east of the transmit capture row)
and 1.15% on VSS (8.0 mV, at the transmit capture SRAM u_cap_tx[3]) at 86.1 mW. The capture SRAMs, each
with 2.1 mA entering near its middle, are thus within the budget on their M5 straps alone, and the edges
and the injector no longer hold the worst points.

Outline
-------

The core is sized for 56% utilization of the routed design, counting standard cells, taps and macros.
The first outline took the synthesized cell area (7,796 um2) times 1.12 for scan and 1.16 for the clock
tree and repair, plus 165 um2 of taps and 12,359 um2 of macros, which gave a core of 238.032 by 170.100
um. The first routed run (``runs/r03-route.rst``) measured 9,694 um2 of cells, a growth of 1.24 rather
than 1.30, and 181 um2 of taps, so its utilization was 55.0%, and releases 1.0 to 1.3 took a core of
235.872 by 168.480 um (624 rows), a die of 41,505 um2. Releases 1.2 and 1.3 fill only 55.23% of it,
because clock gates replaced enable multiplexers and hold repair at 12 ps left far fewer buffers.

Release 1.4 is laid out at a smaller outline. The used area of release 1.3 is 21,948 um2 (9,410 um2 of
cells with spares and hold buffers, about 179 um2 of taps and 12,359 um2 of macros). The die must stay
at or below 40,950 um2, the die at exactly 56.0% of that area. A die of that size holds any routed used
area up to 22,147 um2 within the band of 56.0% to 56.5%, so the core is aimed at the middle of the band:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core for 56.25% of 21,948 um2
     - 39,019 um2; at 1.4:1, 166.9 um high
   * - core, on whole rows (0.27 um) and sites (0.054 um)
     - 233.820 x 166.860 um (618 rows of 4,330 sites), 39,015 um2
   * - die, with 2.16 um margins
     - 238.140 x 171.180 um, 40,765 um2
   * - used area of the routed design, run s47
     - 21,983 um2 (9,449 um2 of cells, 175 um2 of taps, 12,359 um2 of macros)
   * - utilization, run s47
     - 56.35%

The outline is kept while the routed utilization lies within 56.0% to 56.5%, as it does. A layout outside
that band would have the outline derived once more from its own used area, at 56.25% while that die
meets the goal. The first layout at this outline, without the blockage over the coefficient gap (run
s34), used 21,831 um2 (55.95%). With it the layout of s35 used 21,923 um2 (56.19%), and the release
layout, whose clock tree stage also keeps the dividers' split buffers and the port nets (s46 and the
clean-checkout run s47), 21,983 um2. The cells' area moves by some tens of um2 with the placement and the
repairs, as it did between release 1.2's layouts s18 and s22 (75 um2).

The core loses 2.05 um of width and 1.62 um of height against release 1.3. The width comes out of the
span east of the transmit capture row and out of the span between the two coupler capture pairs, since
the capture rows keep their west anchors and the east pairs move west with the east edge by 2.16 um (five
steps of the 0.432 um macro grid). The height comes out of the middle band: the transmit capture row
drops 2.16 um (one step of the macro grid in y) to 99.36 um, and the injector's band above it grows by
0.54 um to 27.66 um, since it may not be lower than release 1.2's 27.12 um. In release 1.2's routed
design these are the regions of lowest cell density after the coefficient gap, with no overflow:

.. list-table::
   :header-rows: 1

   * - region of release 1.2's routed design (run s22's sources, rebuilt)
     - cell density, mean
     - routing demand, mean
   * - east of the transmit capture row
     - 6%
     - 37%
   * - between the two coupler capture pairs
     - 49%
     - 59%
   * - middle band, east third
     - 52%
     - 55%
   * - middle band, west and centre thirds
     - 53% and 56%
     - 64% and 63%
   * - injector's band
     - 47%
     - 52%

Release 2.0 derives the outline again by the same method from its own routed used area. With release
1.4's outline, the grade's routed design used 21,870 um2 before the routed-database hold repair (run
l55), and the outline derived from it (233.388 x 166.590 um) held 22,104 um2 once that repair had padded
the ends that detailed routing took below the hold margin (run l57), 56.85% and outside the band. The
outline derived from 22,104 um2 at 56.25% is:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core for 56.25% of 22,104 um2
     - 39,296 um2; at 1.4:1, 167.5 um high
   * - core, on whole rows and sites
     - 234.738 x 167.400 um (620 rows of 4,347 sites), 39,295 um2
   * - die, with 2.16 um margins
     - 239.058 x 171.720 um, 41,051 um2
   * - die goal, at 56.0% of 22,104 um2
     - 41,230 um2
   * - used area of the routed design, run s61
     - 22,093 um2 (9,554 um2 of cells, 180 um2 of taps, 12,359 um2 of macros)
   * - utilization, run s61
     - 56.22%

The bands, the macro order, the channels and the blockage over the coefficient gap are release 1.4's,
and the injector's band keeps its 27.12 um, of which its cells fill 37%.

``make maps`` writes these figures from a layout's database before fill (cell density in 5 um bins, with
the bins under macros left out, and the demand of a fresh global route over the flow's layers), with the
pictures that ``runs/r13-area.rst`` shows.

Pins
----

The 280 signal pins are placed from a fixed table. Releases 1.1 to 1.3 took ``signoff/pins_release11.tsv``,
written from release 1.1's routed DEF. On the smaller die its east and north pins would lie outside the
die, so ``scripts/pin_move.py`` derives the table of the head's outline from it before the layout, for the
outline of ``flow/settings.tcl`` (``make pin_move``): ``signoff/pins_release14.tsv`` for release 1.4 and
``signoff/pins_release20.tsv`` for release 2.0. It splits the pins of
each edge into groups wherever two neighbours lie more than 5 um apart, and moves each group whole, so
names, directions, layers, sizes, sides, order and the places within a group stay release 1.1's:

.. list-table::
   :header-rows: 1

   * - pins
     - move, release 1.4
     - move, release 2.0
   * - east edge (tx_out)
     - 2.052 um west, with the edge
     - 1.134 um west, with the edge
   * - north edge
     - 1.620 um south, with the edge
     - 1.080 um south, with the edge
   * - groups in the east half of the north and south edges (AXI, core_clk, scan_en, core_rst_n, the
       north-east scan inputs, the observation port with orx_clk)
     - also 2.160 um west, with the east coupler capture pairs (45 M5 tracks)
     - also 0.864 um west, with the east coupler capture pairs (18 M5 tracks)
   * - west edge (tx_in), groups in the west half
     - none
     - none

Moving pins freely, as the pin placer did in release 1.2's run s19, cost core_clk 26.6 ps of setup, and
keeping the south pins' places would leave orx_clk in front of u_cap_orx[4]'s halo. The pin check
compares the hand-off LEF exactly with the head's table and each signal pin's side, order, layer and
size with release 1.1's. VDD and VSS are the M8 and M9 straps, whose layers, widths and pitch it compares
with release 1.1's. The floorplan check finds no signal pin that faces a macro's halo.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - resets
   * - core_rst_n
     - core_clk
     - injector, configuration registers, dividers, sequencer, and through the sequencing below the
       train_clk and solve_clk domains and the FIFO write side
   * - s_axi_aresetn
     - aclk
     - AXI4-Lite slave and the aclk half of the bridge
   * - orx_rst_n
     - orx_clk
     - FIFO write side

core_rst_n is registered before use. The registered reset holds the dividers, so train_clk and solve_clk
stop while it is asserted. After the release the train_clk and solve_clk domains are held in reset for
four of their own cycles after the dividers restart, and the core side of every crossing into those
domains stays in reset for one further solve_clk cycle. Until then the block reports itself not ready.

Latency and update budgets
==========================

The injector latency is 12 core_clk cycles, registered ports included, against the limit of 13.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - a*a + b*b
     - 2
   * - e2*e2
     - 2
   * - a*e4, b*e4 (t3 in parallel)
     - 2
   * - coefficient products
     - 2
   * - sum of products
     - 1
   * - add and saturation
     - 1
   * - output register
     - 1

A full update must take at most 16,384 solve_clk cycles from the start command to the swap. At TAPS 2 the
budget is about 1,030 solve_clk cycles for the capture, about 4,330 for training (two train_clk cycles a
sample and one Gram word a cycle at each segment end), about 450 to read the Gram store and about 2,000
for the solve, mostly in 20 divisions of 64 cycles each, which is about 7,800 in all.

Units
=====

Each unit is one module in one file under ``rtl/``. Signals between units are named from the unit that
drives them. All resets inside the block are synchronous and active high; a unit's ``rst`` belongs to its
own clock. B = 2 TAPS and every coefficient bus holds B words of 24 bits, word k in bits 24k+23 to 24k,
with the real part in the lower 12 bits.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_clkrst
     - pimd_clkrst
     - core_clk
     - registered core reset, dividers, four clock muxes, domain resets, phase signals, reset synchronizers
   * - u_regs
     - pimd_regs
     - aclk, core_clk
     - AXI4-Lite slave, bridge, configuration registers and register map
   * - u_seq
     - pimd_sequencer
     - core_clk
     - commands, update sequence, alignment-stale status, results, update cycle count, swap request
   * - u_injector
     - pimd_injector
     - core_clk
     - input register, basis terms, tap delay, shadow and active banks, products, sum, saturation, output
       buffer
   * - u_capture
     - pimd_capture
     - core_clk packer, train_clk
     - odd-sample delay, packer, trigger, clip mask, u_cap_tx[0..7] and u_cap_orx[0..7], readback and
       training read port
   * - u_orx_fifo
     - pimd_orx_fifo
     - orx_clk, train_clk
     - observation FIFO, Gray pointers, flush handshake, start and slip detection
   * - u_train
     - pimd_train
     - train_clk
     - fractional-delay filter, gain, basis terms, products, accumulators, Gram store writes
   * - u_solver
     - pimd_solver
     - solve_clk
     - combination, scaling, LDL\ :sup:`H`, substitution, rounding and range checks
   * - u_gram[0..3]
     - pimd_rf_128x64
     - train_clk write, solve_clk read
     - Gram store

Wrappers hold every cell that the flow must find by name: ``pimd_sram_256x64`` and ``pimd_rf_128x64``
around the macros, ``pimd_clock_mux`` (an AO22 and an inverter), ``pimd_clock_gate`` (ICG) and
``pimd_sync`` (two flops). The basis terms of the injector and of the training engine come from one
module, ``pimd_basis``, a six-stage pipeline with an advance enable.

Timing at 1474.56 MHz
---------------------

Release 2.0 closes the same units at core_clk 678.2 ps. Synthesis aims every path at the period, so a path
that has slack in the RTL is built with slower, smaller logic until it has none, and the units are judged at
placement, with scan flops, clock gates, the derate, the setup uncertainty and the pre-tree latencies of
the flow in. The table gives each unit's worst setup slack there before the placement's own repair, in ps.
Between two placements of the same RTL the injector moved by up to 65 ps, and the other units by 20 to
40 ps, so a single figure is good to some tens of ps.

.. list-table::
   :header-rows: 1

   * - unit, clock
     - release 1.4's RTL
     - release 2.0's RTL
     - change
   * - u_regs, core_clk
     - -56.2 (xfer_addr to xfer_rdata)
     - +35.4 to +53.9
     - read decode registered in XF_DECODE, bank selects in two copies, capture index stepped from a
       registered flag, counters with a registered low-byte carry
   * - u_seq, core_clk
     - +44.3
     - +52.5 to +76.6
     - copy index returns to 0 after the last word instead of through the solver's result compare, shadow
       bus selected on busy
   * - u_injector, core_clk
     - -16.7
     - -16.7 to -81.0
     - none adopted
   * - u_train, train_clk
     - +15.4
     - +8.1 to +26.1
     - none adopted
   * - u_solver, solve_clk
     - +23.8
     - +14.3 to +118.9
     - none adopted

The register block's address is held from its aclk edge at least five core_clk cycles before the access
edge, so its decode is registered in XF_DECODE and only the read multiplexer remains in XF_PERFORM. The
access timing of ``interface.rst`` is unchanged, as are the latency of 12 cycles and the update of 6,852
solve_clk cycles. The injector's sum of products (product_9 to corr_10) is its worst stage. Keeping the
products in carry-save form into the sum, storing Booth-recoded coefficients in the bank and a narrower
square each moved the worst path into another stage or lengthened the wires between the four product
trees (runs in ``runs/r14-grade.rst``), so the injector keeps release 1.4's stages and its paths are closed
by the repairs of the layout. Training engine and solver re-timed with 16- and 32-bit carry chains gained
100 to 250 ps but cost 1,214 flops and about 3,000 cells, against a power goal with 1% of margin, and
were not adopted.

Internal interfaces
-------------------

Phase signals. ``train_phase`` and ``solve_phase`` are core_clk registers that are high in the core_clk
cycle that begins with a rising edge of train_clk or solve_clk. A core_clk register that feeds a divided
domain loads only in a cycle with the phase high, and a core_clk register that samples a divided domain's
pulse samples it only then.

Reset order. ``core_rst`` is core_rst_n registered and inverted. ``train_rst`` and ``solve_rst`` are held
for at least four of their own cycles after the dividers restart. ``xing_rst`` holds the core side of the
crossings into train_clk and solve_clk until one solve_clk cycle after ``solve_rst`` falls, and ``ready``
rises with its release. ``axi_rst`` is s_axi_aresetn registered in the aclk domain. ``orx_wr_rst`` is
orx_rst_n or the core reset brought to orx_clk through a reset synchronizer, whichever is asserted.

Sequencer to units. Start requests to the capture unit, the training engine and the solver are levels
held until the unit's done level rises; each unit clears done when its start falls. Every level crosses
as a registered value and is sampled with the phase signals above. The solver's coefficients stay on its
``coef`` bus from done until the next start, and the sequencer copies them into the shadow bank with the
shadow write port of the injector, one word a core_clk cycle, and then requests the swap.

Capture verdict. The sequencer reads the FIFO read side's run level and its start and slip pulses at
every core_clk edge from the command's perform edge to the capture's end, with its own registered copy of
the pulses, and the capture is valid only if the capture unit found no fault and the FIFO was reading
with no pulse at each of these edges. A train_clk register is seen at two core_clk edges in each of its
cycles, both timed as single core_clk cycles, and a pulse seen twice changes nothing.

Capture read port. ``rd_en`` and a word address of 11 bits read the transmit and coupler words at that
address together (2,048 words each); data is valid in the second train_clk cycle after the request.
The readback port of the register map uses the same macros through the capture unit while no capture
or training is running.

Gram store. The training engine drives ``gram_we[3:0]``, ``gram_waddr[6:0]`` and ``gram_wdata[63:0]``
on train_clk; the solver drives ``gram_re[3:0]`` and ``gram_raddr[6:0]`` on solve_clk and receives the
four macros' read data, valid after the next solve_clk edge.

Configuration lock
------------------

Release 1.3 adds CTRL.LOCK to release 1.2 as a change of the metal and via layers alone
(``doc/interface.rst``, Lock). The change enters at registers that already head the cones that it alters,
so that no write enable or read multiplexer downstream is touched.

* The refusal under LOCK is folded into ``dec_write_known``, the decode bit that is registered one cycle
  before the access is performed. An access is taken only after the previous one has been answered, so
  LOCK cannot change between decode and perform, and ``do_write``, the performed-write term that gates
  every write enable of the block, keeps its logic.
* LOCK is set from registered terms of an accepted CTRL write (perform, write, CTRL decode, decode known,
  READY and data bit 1), not from ``do_write``, which would gain a late load. It holds through its own
  feedback and is cleared only by ``core_rst``.
* LOCK is read back in bit 1 of ``xfer_rdata_extra``, the read-back register of the fields added since
  release 1.1. REVISION 2 is bit 16 of that register, which the aclk side now merges into bit 17 of the
  response.

The registers whose next state changes are ``lock`` (new), ``dec_write_known``, ``xfer_rdata_extra[1]``
and ``s_axi_rdata[16]`` and ``[17]``. The patch is written against the nets of release 1.2's routed
database in ``eco/lock_patch.v``, with the pin of each port in ``eco/lock_patch.tsv``, and is mapped by
synthesis onto the spare masters alone. It is proved equal to the synthesized RTL of release 1.3 at every
register, clock gate enable, macro input and output before any spare is taken, and the script stops
unless the registers that it changes are exactly those above.

Spare cells. Release 1.2 holds 30 spare groups spread over the core, each of two SDFHx1, INVx2, BUFx4f,
NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1 and XOR2x2, with their inputs on the group's TIELOx1. Each gate of
the patch takes the free spare of its master nearest to the pins that it joins. LOCK takes the free
SDFHx1 whose way to its logic and to the nearest register of an ungated core_clk leaf is shortest, and its
clock pin joins that leaf by a stub, so that the leaf's other sinks keep their wires. Its scan enable
joins the scan-enable net of the flop that it precedes on a chain.

Routing. Only the nets that the change touches are routed. A net that only gains pins keeps its wires and
gets a stub to each new pin; every other touched net is routed anew. The router sees every other net as
fixed wiring, so that it cannot move them, and the released filler cells stay. Release 1.2 has no metal
fill, so none is redone.

Three-tap derivative
====================

Release 3.0 adds the derivative ``pimd_t3``: the same RTL, ports, register map, REVISION 2, CTRL.LOCK and
20 macros at TAPS 3, at the specification's clocks (core_clk 1228.8 MHz, 813.8 ps), for radio units whose
antenna's passive nonlinearity has a longer memory. It is laid out as a level of its own, built in
``build/pimd_t3`` from ``design_t3.json`` and signed off with ``signoff/pimd_t3.toml``. The top module stays
``pimd``, and ``PIMD_TAPS`` in the design file sets the top's TAPS and the testbench's. The grade keeps
TAPS 2 at 678.2 ps.

Size at TAPS 3
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS 2
     - TAPS 3
   * - basis terms B, coefficients per bank
     - 4
     - 6 (SHADOW and ACTIVE k = 0 to 5)
   * - entries E (Gram, cross-correlation)
     - 14 (10, 4)
     - 27 (21, 6)
   * - segments S, segment length SL
     - 16, 256
     - 8, 512
   * - Gram store words 2ES, of 512
     - 448
     - 432
   * - leading samples LEAD
     - 8
     - 9
   * - system solved
     - 4x4
     - 6x6
   * - PARAMS
     - 0x00021042
     - 0x00020863
   * - MIN_SEG at reset, S/2
     - 8
     - 4
   * - CLIP_MASK bits in use
     - [15:0]
     - [7:0]
   * - first unlisted bank words
     - 0x110, 0x190
     - 0x118, 0x198
   * - synthesized cells, flops
     - 55,078, 9,059 (first synthesis)
     - 73,227, 12,452 (commit 0b79ef8), planned 75,000

MIN_SEG resets to S/2, so that at TAPS 3 a single clipped segment does not fail every update. A clipped
coupler sample at index m taints samples m to m + 9, which can reach the next segment: a clip at 505 taints
samples 505 to 514, so both segment 0 and segment 1 are clipped.

Widths at 512-sample segments
-----------------------------

A basis term has 12-bit signed parts (magnitude at most 2,047) and d(n) has 17-bit parts (magnitude at most
65,535). A part of one product is a sum of two products of parts, so it is below 2 x 2,047^2 < 2^23 for a
Gram entry and 2 x 2,047 x 65,535 < 2^28 for a cross-correlation entry. Over SL samples:

.. list-table::
   :header-rows: 1

   * - sum
     - TAPS 2 (256 samples)
     - TAPS 3 (512 samples)
     - headroom in 48 bits at TAPS 3
   * - Gram entry of a segment
     - below 2^31
     - below 2^32 (33 bits)
     - 15 bits
   * - cross-correlation entry of a segment
     - below 2^36
     - below 2^37 (38 bits)
     - 10 bits
   * - Gram total over the clear segments
     - below 2^35 (16 segments)
     - below 2^35 (8 segments)
     -
   * - cross-correlation total
     - below 2^40
     - below 2^40
     -

The segment accumulators stay 48 bits at every TAPS. At TAPS 3 the solver adds each entry over the eight
segments in 51 bits (64 at TAPS 2), in two halves whose upper half is formed for either carry out of the
lower one, and the combination in step 1 of Solve stays exact. The diagonal's total is below 2^35, so the scaling shift of step 2 is at most 5 at both TAPS.

Latency for each TAPS
---------------------

The injector latency is 12 core_clk cycles at TAPS 1, 2 and 3, with the stages of Latency and update
budgets. At TAPS 3 each part of the sum adds twelve partial-product rows in place of eight, one more
level of 3:2 compressors in the same stage. At TAPS 3 the banks store Booth-recoded coefficients (36 bits
a word in place of 24), so that the coefficient products keep their two stages. TAPS 2 keeps release
2.0's banks and is proved equal to release 2.0's RTL. The latency was held at 12 after three placements of the
injector with its placement region at 813.8 ps, each with the sum stage (product_9 to corr_10) within
the placement gate of -41 ps before the placement's repair: +31.9, +6.0 and +17.4 ps with the first RTL
at TAPS 3, -3.6 ps (run l60) and +21.0 ps (run l61) with the Booth-recoded bank.

Update at TAPS 3
----------------

The full update must take at most 16,384 solve_clk cycles, at every TAPS. At TAPS 3 it takes about 1,030
cycles of capture, 4,300 of training with the segment-end writes, and about 3,000 to read the store and
solve the 6x6 system (B(B-1) + 2B = 42 divisions), about 8,350 in all. The bench measures 8,261 cycles
at TAPS 3 (run s69) and 6,852 at TAPS 2.

Outline at TAPS 3
-----------------

The outline follows the method of Outline. The first outline came from the synthesized cell area (10,607.9
um2 grown by 1.12 for scan and 1.16 for the tree and repair, 196.2 um2 of taps and 12,359.4 um2 of
macros) at 56.25% and 1.4:1, a core of 256.176 by 182.790 um. Its first routed design used 25,131 um2
(run l60, 53.7%), and the outline was derived once more from that area:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core for 56.25% of 25,131 um2
     - 44,677 um2, at 1.4:1 178.6 um high
   * - core, on whole rows and sites
     - 248.400 x 179.820 um (666 rows of 4,600 sites), 44,667 um2
   * - die, with 2.16 um margins
     - 252.720 x 184.140 um, 46,536 um2
   * - used area of the routed design, run l61
     - 25,042 um2 (12,494 um2 of cells, 188 um2 of taps, 12,359 um2 of macros)
   * - utilization, run l61
     - 56.06%
   * - die at 56.0% of the used area, at 1.4:1
     - 46,588 um2

The core is 666 rows high, not 661.6, because the power mesh's M8 straps (pitch 10.8 um, 1.6 um wide)
must bring both supplies within 8.1 um of each core edge. Any height from 172.8 to 179.8 um leaves one
supply further than that from an edge, so the height is the nearest above that range and the width is
taken for the same area. The M8 and M9 straps are centred on the core (offsets 0.81 and 2.7 um). The
injector's band is at least 32.40 um, its grade height of 27.12 um grown by its cell area at TAPS 3 (1.264
times) over a core 1.058 times as wide, and is 34.1 um after the rows snap. The bands, the macro order,
the channels and the blockage over the coefficient gap are release 1.4's.

The outline is kept while the routed utilization stays within 56.0% to 56.5%. At the derivative's RTL
freeze the used area is 25,042 um2 (run l61, commit 5ddc6a2).
