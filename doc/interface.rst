=========
Interface
=========

This page gives everything that can be seen at the ports of ``pimd``: the ports, the transfer rules, the
registers, the status codes and what a reset of each domain does. The arithmetic of the data path is in
``plan.rst`` under Arithmetic.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     - 
     - north
     - core clock, 1228.8 MHz (pimd_t3) or 1474.56 MHz (pimd); in scan shift the shift clock
   * - core_rst_n
     - in
     - 1
     - core_clk
     - north
     - synchronous reset, active low
   * - tx_in_valid
     - in
     - 1
     - core_clk
     - west
     - transmit sample valid
   * - tx_in_ready
     - out
     - 1
     - core_clk
     - west
     - the injector takes a sample at this edge if valid is high
   * - tx_in_i, tx_in_q
     - in
     - 16 each
     - core_clk
     - west
     - transmit sample, signed
   * - tx_out_valid
     - out
     - 1
     - core_clk
     - east
     - corrected sample valid
   * - tx_out_ready
     - in
     - 1
     - core_clk
     - east
     - the DAC transport takes the sample
   * - tx_out_i, tx_out_q
     - out
     - 16 each
     - core_clk
     - east
     - corrected sample, signed
   * - orx_clk
     - in
     - 1
     - 
     - south
     - observation clock, 614.4 MHz (pimd_t3) or 737.28 MHz (pimd), asynchronous
   * - orx_rst_n
     - in
     - 1
     - orx_clk
     - south
     - synchronous reset of the FIFO write side, active low
   * - orx_valid
     - in
     - 1
     - orx_clk
     - south
     - coupler word valid
   * - orx_data
     - in
     - 64
     - orx_clk
     - south
     - two coupler samples, the earlier in bits 31:0, I in the upper half of each
   * - aclk
     - in
     - 1
     - 
     - north
     - register clock, 614.4 MHz (pimd_t3) or 737.28 MHz (pimd), rising edges on core_clk rising edges
   * - s_axi_aresetn
     - in
     - 1
     - aclk
     - north
     - synchronous reset of the AXI4-Lite slave, active low
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - aclk
     - north
     - AXI4-Lite slave: 12-bit addresses, 32-bit data, wstrb; no prot signals
   * - irq
     - out
     - 1
     - aclk
     - north
     - interrupt, active high, level
   * - scan_mode
     - in
     - 1
     - static
     - north
     - 1 selects the shift clock on every clock root
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - shift enable
   * - scan_in, scan_out
     - 
     - 16 each
     - scan_clk
     - north
     - sixteen scan chains

Transmit stream
===============

Both transmit interfaces follow the valid and ready rules of AXI4-Stream: a sample moves at a rising edge
of core_clk where valid and ready are both high, valid never waits for ready, and a source holds its
sample and valid until it moves.

The sample accepted at edge k leaves at edge k + 12 when tx_out_ready is high from edge k + 12 on and the
pipeline has not stalled. The pipeline stalls as a whole, in every cycle that follows a cycle at whose end
its two-entry output buffer holds two samples. tx_in_ready and the pipeline's advance are both registered copies of "the output
buffer will have a free entry in the next cycle", so tx_in_ready is high after reset whatever
tx_out_ready does, and a sink that raises ready only after it sees valid is served. With tx_in_valid and
tx_out_ready held high the block moves one sample a cycle in and out.

Memory taps count accepted samples: a gap at the input is not a sample. tx_in_ready is low while the
core side is in reset, from the edge at which core_rst_n is first sampled low, and tx_out_valid is low from
the following edge.

Observation stream
==================

The observation link sends one 64-bit word per orx_clk cycle with orx_valid high. After orx_rst_n or a
core reset the write side waits for the first orx_valid, then writes every cycle. Once the FIFO has
started, any cycle with orx_valid low is a slip, as is an overflow or underflow. A slip flushes the FIFO,
which restarts at the next orx_valid. With the link running, the read side is reading again within 64
core_clk cycles of the slip. With the link sending, the read side is reading within 64 core_clk cycles of
the link's first word after orx_rst_n, or of STATUS.READY after core_rst_n. Every start and every slip sets STATUS.ALIGN_STALE, and a slip
invalidates a capture in progress.

Registers
=========

Every register is 32 bits wide at a word address. Bits not listed read as zero and ignore writes. A read
or a write of an address not listed (addresses with bits 1:0 not zero included), a write with any wstrb
bit low and a write of a read-only register complete with SLVERR, return zero data and change nothing. While
CTRL.LOCK is set, so does a write to a register that LOCK protects (see Lock). A read of CMD returns zero.
Reset values are those after core_rst_n, unless the table says otherwise; no register is reset by
s_axi_aresetn.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50494D44
     - block identifier
   * - 0x004
     - PARAMS
     - RO
     - 
     - TAPS [1:0], B [7:4], S [12:8], REVISION [19:16] (2; 1 in releases 1.1 and 1.2, which have no LOCK,
       and 0 in release 1.0, which has no OUT_SAT either)
   * - 0x010
     - CTRL
     - RW
     - 0
     - CORR_EN [0], LOCK [1] (set only, see Lock)
   * - 0x014
     - CMD
     - WO
     - 
     - CAPTURE [0], UPDATE [1], SWAP [2]
   * - 0x018
     - STATUS
     - RO
     - 
     - see below
   * - 0x01C
     - RESULT
     - RO
     - 0
     - RESULT [3:0] of the last update or refused command, N_SEG [12:8] of the last solve, written when
       the solve ends (B + 1 core_clk cycles before RESULT when the update swaps)
   * - 0x020
     - ALIGN
     - RW
     - 0
     - DELAY [9:0], coupler capture delay in samples
   * - 0x024
     - GAIN
     - RW
     - 0x00000400
     - RE [11:0], IM [27:16], coupler gain, value/1024
   * - 0x028
     - MIN_SEG
     - RW
     - S/2 (8 at TAPS 2, 4 at TAPS 3)
     - MIN_SEG [4:0], fewest unclipped segments a solve accepts
   * - 0x02C
     - PIVOT
     - RW
     - 12
     - PIVOT_SHIFT [4:0], pivot floor as a power of two below its diagonal
   * - 0x030
     - IRQ_EN
     - RW
     - 0
     - enables, bits as IRQ_STATUS
   * - 0x034
     - IRQ_STATUS
     - RW1C
     - 0
     - UPDATE_DONE [0], UPDATE_FAIL [1], CAPTURE_DONE [2], ALIGN_STALE [3], OUT_SAT [4]
   * - 0x038
     - UPDATE_CYCLES
     - RO
     - 0
     - solve_clk cycles of the last update that swapped, start to swap [15:0]
   * - 0x03C
     - CLIP_MASK
     - RO
     - 0
     - clip bit of each segment of the last capture [S-1:0] ([15:0] at TAPS 2, [7:0] at TAPS 3), 0 above
   * - 0x040 + 4j
     - FD_TAP j
     - RW
     - 0x400 (j = 0), 0
     - TAP [11:0], fractional-delay tap j, j = 0 to 7, value/1024
   * - 0x060
     - CAP_ADDR
     - RW
     - 0
     - INDEX [11:0] sample, STREAM [12] (0 transmit, 1 coupler)
   * - 0x064
     - CAP_DATA
     - RO
     - 
     - Q [15:0], I [31:16] of the sample at CAP_ADDR of the last capture, taken by CAPTURE or by UPDATE;
       a read increments INDEX
   * - 0x068
     - OUT_SAT
     - RW
     - 0
     - COUNT [15:0], limited transmit samples; a write of any value clears it
   * - 0x100 + 4k
     - SHADOW k
     - RW
     - 0
     - RE [11:0], IM [27:16], coefficient k of the shadow bank, k = 0 to B-1
   * - 0x180 + 4k
     - ACTIVE k
     - RO
     - 0
     - coefficient k of the active bank

The 12-bit fields of GAIN, FD_TAP, SHADOW and ACTIVE are signed and read back sign-extended to the top
of their 16-bit half. CAP_ADDR.INDEX is an unsigned sample number and is not extended.

STATUS
------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - READY
     - the core_clk, train_clk and solve_clk logic has left the reset of core_rst_n; until then every
       access except to ID and STATUS completes with SLVERR, and while the core side is in reset so does
       STATUS. Only core_rst_n clears it: s_axi_aresetn and orx_rst_n leave it set
   * - 1
     - BUSY
     - an update or a capture is in progress
   * - 2
     - CAPTURED
     - the last capture completed
   * - 3
     - CAPTURE_VALID
     - the last capture had no transmit gap or stall, and the FIFO was reading, with no start or slip, at
       every edge from the command to the capture's end
   * - 4
     - ALIGN_STALE
     - the FIFO has started or slipped since ALIGN was last accepted
   * - 5
     - FIFO_RUN
     - the FIFO read side is reading; it can change up to five core_clk cycles before the start or slip
       sets ALIGN_STALE and EVENT_SINCE_CAPTURE
   * - 6
     - EVENT_SINCE_CAPTURE
     - the FIFO has started or slipped since the last capture began

RESULT codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - NONE
     - no update since reset
   * - 1
     - OK
     - coefficients written to the shadow bank and swapped
   * - 2
     - SEGMENTS
     - fewer than MIN_SEG unclipped segments
   * - 3
     - PIVOT
     - a pivot fell below its floor
   * - 4
     - RANGE
     - an intermediate value of the solve saturated
   * - 5
     - COEF
     - a coefficient exceeded 12 bits before rounding
   * - 6
     - STALE
     - UPDATE refused: ALIGN_STALE is set
   * - 7
     - CAPTURE
     - the update's capture was invalid
   * - 8
     - BUSY
     - CAPTURE or UPDATE refused: a capture or update is in progress

Commands
--------

CAPTURE starts a capture for readback. UPDATE runs capture, training, solve and swap. SWAP loads the
active bank from the shadow bank. A command written while BUSY is refused with RESULT = BUSY, and UPDATE
while ALIGN_STALE is set is refused with RESULT = STALE; a refused command completes with OKAY. SWAP
while BUSY is refused the same way. IRQ_STATUS.UPDATE_DONE is set by a swap of an update,
UPDATE_FAIL by any other end of an update or a refused command, and CAPTURE_DONE at the end of every
capture. A capture ends at one core_clk edge, at which CAPTURED and CAPTURE_VALID take their new values
(and BUSY falls after CAPTURE). An update ends at the edge of its swap or of its stop, at which BUSY falls
and RESULT is written. A refused command writes RESULT at its perform edge. UPDATE_DONE, UPDATE_FAIL and
CAPTURE_DONE are set at the core_clk edge after these edges. IRQ_STATUS.ALIGN_STALE is set at the edge
after each FIFO start or slip sets STATUS.ALIGN_STALE, also when that bit is already set. irq is a register on aclk that is high while any bit of IRQ_STATUS & IRQ_EN is set. It follows
a change of those registers at the first aclk rising edge after the core_clk edge that makes it.

Capture
-------

The transmit capture holds 4,096 consecutive samples that left on tx_out, and the coupler capture
4,096 consecutive coupler samples from the FIFO. Coupler sample i is the one that the FIFO delivered
DELAY sample periods (813.8 ps at pimd_t3, 678.2 ps at pimd) after transmit sample i left, plus a fixed latency of the packer and
of the FIFO's read side. Between two captures with no FIFO start or slip in between, the coupler capture
therefore moves against the transmit capture by exactly the change in DELAY. An odd DELAY delays the
transmit stream by one sample ahead of the packer, and the coupler capture starts (DELAY + 1)/2 words
after the transmit capture. A capture is invalid when one of its transmit samples did not leave in the
cycle after the one before it (a gap, or tx_out_valid high with tx_out_ready low), or when the FIFO was
not reading, or started or slipped, at any core_clk edge from the command's perform edge to the
capture's end. The transmit capture begins with a sample that leaves within 16 core_clk cycles after the
command's perform edge, and the capture ends within 64 core_clk cycles after its last coupler word
arrives on orx_data.

The analog loop that DELAY compensates (DAC transport to observation link) is fixed in time, so its value
in samples follows the sample rate. The largest DELAY, 1,023, covers 833 ns of loop at 1228.8 Msps
(pimd_t3 and releases 1.0 to 1.4) and 694 ns at 1474.56 Msps (pimd), and a loop of 100 ns takes a DELAY
of about 123 and 147 respectively. ALIGN is measured again after a change of rate, as after any change
to the loop.

Alignment
---------

STATUS.ALIGN_STALE is set by every FIFO start and slip. A write to ALIGN clears it only if
EVENT_SINCE_CAPTURE is clear and no start or slip happens in the same cycle; EVENT_SINCE_CAPTURE is set by
every start and slip and cleared when a capture begins. An alignment computed from a capture is therefore
accepted only if the FIFO has run without a slip since that capture began.

Output saturation
-----------------

The corrected sample is limited to 16 bits (sat_16 in ``plan.rst`` under Arithmetic). A sample is
limited when xi + corr.re or xq + corr.im lies outside -32,768 to 32,767; an output that merely equals a
rail value is not, so with CORR_EN = 0 nothing is counted. OUT_SAT.COUNT counts the samples that left on
tx_out with I, Q or both limited, and holds at 65,535. A sample that leaves at core_clk edge n
(tx_out_valid and tx_out_ready both high) is added to COUNT at edge n + 1 and sets IRQ_STATUS.OUT_SAT at
the same edge. Each sample counts once, at the edge after the one at which it leaves, however long it
waits at the output. IRQ_STATUS.OUT_SAT is set by every limited sample, also while COUNT holds at
65,535.

If core_rst_n is first sampled low at edge r, a sample that leaves at edge r or r + 1 (tx_out_valid is
still high at r + 1) is not counted and sets no status bit, and COUNT, IRQ_STATUS and IRQ_EN take their
reset values at edge r + 1.

A write to OUT_SAT clears COUNT whatever its data. Only a write with all wstrb bits set is performed, as
for every register.

Lock
----

From release 1.3, CTRL.LOCK keeps the training settings and the coefficients from being changed by a
stray write once software has set the block up. A CTRL write with bit 1 set sets LOCK, and one with bit 1
clear leaves it as it is. Only core_rst_n clears it. s_axi_aresetn and orx_rst_n leave it set. CTRL reads
LOCK back in bit 1. Every CTRL write that is performed also writes CORR_EN, with LOCK set or not, so
software can always turn the correction off, and a single write can set LOCK and change CORR_EN.

While LOCK is set, a write to GAIN, MIN_SEG, PIVOT, FD_TAP j or SHADOW k completes with SLVERR and changes
nothing, as it does while BUSY. LOCK refuses no read, nor a write to CTRL, CMD, ALIGN, IRQ_EN, IRQ_STATUS,
CAP_ADDR or OUT_SAT, and captures, updates and swaps run on with the settings in place. ALIGN stays
writable because only an accepted ALIGN write clears ALIGN_STALE, which every FIFO start and slip sets and
which refuses UPDATE.

Whether a write is refused for LOCK is decided when it is decoded, at least one core_clk cycle before it
is performed. Accesses are handled one at a time, so every write that follows the one that sets LOCK is
checked against it.

A refusal for LOCK answers SLVERR like a refusal while BUSY, so a driver that must tell them apart reads
CTRL.LOCK and STATUS.BUSY. A read-modify-write of CTRL is safe, because bit 1 written back as read never
clears LOCK. A CTRL write cut off by s_axi_aresetn may have been performed, so CTRL is read back after
that reset. In releases 1.0 to 1.2, bit 1 of CTRL is not listed and ignores writes.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write to SHADOW k while BUSY (update or capture)
     - SLVERR, the shadow bank keeps its value
   * - CMD write with several bits set
     - one command is taken, UPDATE before CAPTURE before SWAP; the others are dropped
   * - command performed at the edge at which an update ends
     - RESULT takes the refusal code, and IRQ_STATUS still gets the update's UPDATE_DONE or UPDATE_FAIL
   * - AXI read of CAP_DATA while BUSY
     - SLVERR, INDEX unchanged
   * - AXI write to ALIGN in the cycle of a FIFO start or slip
     - OKAY, DELAY written, ALIGN_STALE stays set
   * - AXI write to FD_TAP, GAIN, ALIGN, MIN_SEG or PIVOT while BUSY
     - SLVERR, nothing written
   * - AXI write to IRQ_STATUS in the cycle an event sets the same bit (OUT_SAT included)
     - the bit stays set
   * - AXI write to OUT_SAT at the edge at which a limited sample is added
     - COUNT is 1: the clear is done and the sample is counted after it
   * - AXI write to OUT_SAT at the edge at which a limited sample is added while COUNT is 65,535
     - COUNT is 1
   * - AXI write to OUT_SAT, CTRL, IRQ_EN, IRQ_STATUS or CAP_ADDR while BUSY
     - OKAY, performed
   * - AXI write to CTRL with bit 1 set while BUSY
     - OKAY, LOCK is set and CORR_EN written; the update or capture goes on
   * - AXI write to CTRL with bit 1 set before STATUS.READY is set
     - SLVERR, LOCK and CORR_EN unchanged
   * - AXI write to CTRL with bit 1 set and any wstrb bit low
     - SLVERR, LOCK and CORR_EN unchanged
   * - AXI write to CTRL that sets LOCK and changes CORR_EN
     - OKAY, both take effect at the same edge
   * - AXI write to GAIN, MIN_SEG, PIVOT, FD_TAP or SHADOW k while BUSY and LOCK are both set
     - SLVERR, nothing written
   * - AXI read and write in the same cycle
     - both complete; the write is performed first
   * - swap while the pipeline is stalled
     - the output changes from the old bank to the new one between two consecutive samples, and never back

Resets
======

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - core_rst_n
     - The injector empties and tx_in_ready falls at the edge at which the pin is first sampled low. The
       configuration and both banks return to their reset values, an update or capture is abandoned, and
       the FIFO is flushed. AXI accesses other than to ID complete with SLVERR until STATUS.READY is set,
       22 to 28 core_clk cycles after the edge at which core_rst_n is first sampled high (STATUS itself
       answers once the core side has left reset); the AXI slave keeps working.
   * - s_axi_aresetn
     - The AXI slave and the aclk half of the bridge return to idle. From the second aclk edge at which it
       is sampled low until its release, no AXI channel is ready and irq is low. irq follows IRQ_STATUS &
       IRQ_EN again from the second aclk edge at which it is sampled high. An access already passed to the core side completes there, and its response is
       dropped. The transmit stream, the configuration and an update in progress are unaffected.
   * - orx_rst_n
     - The FIFO is flushed, which is a slip if it had started. The transmit stream and AXI are
       unaffected. orx_rst_n acts from the orx_clk edge after the one at which it is first sampled low:
       a word with orx_valid high at that edge is written, so the FIFO has started and the flush is a
       slip.

The first access after any reset ends is accepted and completes normally.

AXI4-Lite timing
================

The slave takes a write when it holds both the address and the data, and answers after the core side has
done it. Reads and writes are handled one at a time; when both are pending at one edge the write goes
first. Each access completes within 16 aclk cycles, except a CAP_DATA read, which waits for the capture
macro and completes within 32.

The core side performs each access at one core_clk rising edge. A read returns the register as it stood
before that edge, and a write takes effect at that edge (the interrupt bit of a refused command one edge
later, see Commands). A read of ID, a write with any wstrb bit low, and an access refused because the
core side is in reset or STATUS.READY is clear (a read of STATUS once the core side has left reset
excepted) are answered at the first aclk rising edge after they are taken, and never reach the core side.
An access other than to ID, taken alone by the
idle slave at aclk edge a (the read's address, or the later of the write's address and data), is
performed at the first core_clk edge e at or after a + 5 core_clk cycles whose previous core_clk edge,
e - 1, is a rising edge of solve_clk. Its response rises at the first aclk rising edge after e, except for
a CAP_DATA read, which waits for the capture macro. When a read and a write are taken at one edge, the
write goes first and the read is performed as if it had been taken alone at the aclk edge of the write's
B handshake. An access taken while one that s_axi_aresetn cut off is still being performed on the core
side is performed after it, up to 12 core_clk cycles later than this rule gives.

A sample that leaves at edge n is therefore in the count that a read of OUT_SAT performed at edge n + 2
or later returns, if COUNT was below 65,535 and no clear was performed from edge n + 2 up to the read,
and a write that clears OUT_SAT at edge n + 1 or earlier leaves it counted once.
