=================
Integration notes
=================

This page lists what the chip around ``pimd`` must provide. The ports and registers are specified in
``interface.rst``.

Clocks
======

core_clk and aclk come from the same generator, with every aclk rising edge on a core_clk rising edge.
The block times every path between them as a single core_clk cycle, so the two pins must arrive with the
same insertion delay at the block's boundary. orx_clk may have any phase and a frequency offset of up to
100 ppm from the core_clk generator's 614.4 MHz.

The port budgets count from the mean clock arrival at the block's own port registers, not from the clock
pin. The neighbours' registers that launch into tx_in and capture tx_out (and the AXI master's) must be
clocked within the block's port-register window, so the chip's tree must deliver the neighbour's clock
with the same insertion delay as the block's port registers (see the README for the measured figure).

scan_mode may change only while core_clk is stopped and all three resets are asserted, because the
clock muxes are not glitch-free. After scan shift, functional operation starts with all three resets.

Resets
======

Each reset is synchronous to its own clock and may be asserted alone. core_rst_n must be held for at
least four core_clk cycles. While core_rst_n is asserted the divided clocks stop, so train_clk and
solve_clk logic is reset only after the release. Software waits for STATUS.READY before it uses the block;
until then every access except to ID and STATUS completes with SLVERR.

Observation link
================

The link must deliver one word per orx_clk cycle without gaps once it has started. A gap, an
orx_rst_n or a core reset restarts the FIFO, after which the coupler latency can differ by up to two
words, so software must take a capture, compute the alignment again and write ALIGN before the next
update.

Software sequence
=================

1. Wait for STATUS.READY. Write FD_TAP 0 to 7 and GAIN for the coupler path.
2. Write CMD.CAPTURE and wait for IRQ_STATUS.CAPTURE_DONE. Read both captures through CAP_ADDR and CAP_DATA
   and estimate the loop delay and the coupler gain.
3. Write ALIGN, FD_TAP and GAIN from that estimate. Check that STATUS.ALIGN_STALE is clear; if not, the
   FIFO has slipped since the capture, so return to step 2.
4. Write CTRL.CORR_EN = 1 and CMD.UPDATE, and wait for UPDATE_DONE or UPDATE_FAIL. RESULT tells why an
   update failed.

Power
=====

The block's supply pins are on M9. For IR analysis each 256x64 macro counts 1.5 mW and each 128x64 macro
1.0 mW, all active at once. The static IR-drop limit of 2.5% per rail is shared with the chip's grid,
since their drops add.
