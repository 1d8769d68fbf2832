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
100 ppm from the core_clk generator's 614.4 MHz (pimd_t3) or 737.28 MHz (pimd). The FIFO's write side is
reset only while orx_clk runs; until orx_clk has run through a reset, the FIFO may report a start and a
slip that the link did not cause.

The port budgets count from the mean clock arrival at the block's own port registers, not from the clock
pin. The neighbours' registers that launch into tx_in and capture tx_out (and the AXI master's) must be
clocked within the block's port-register window, so the chip's tree must deliver the neighbour's clock
with the same insertion delay as the block's port registers (see Clock arrival at the neighbours).

scan_mode may change only while core_clk is stopped and all three resets are asserted, because the
clock muxes are not glitch-free. After scan shift, functional operation starts with all three resets.

Resets
======

Each reset is synchronous to its own clock and may be asserted alone. core_rst_n must be held for at
least four core_clk cycles, and s_axi_aresetn for at least two aclk cycles. While core_rst_n is asserted the divided clocks stop, so train_clk and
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
4. Write CTRL = 0x1 (CORR_EN set, the bits not listed zero) and CMD.UPDATE, and wait for UPDATE_DONE or
   UPDATE_FAIL. RESULT tells why an update failed.
5. From release 1.1 (PARAMS.REVISION = 1), watch OUT_SAT or enable IRQ_EN.OUT_SAT. A count that grows
   means that the correction drives samples past the DAC's range, so the coefficients or the drive level
   should be reduced. Release 1.0 reads REVISION as 0 and answers an access to OUT_SAT with SLVERR.
6. From release 1.3 (PARAMS.REVISION = 2), write CTRL = 0x3 (CORR_EN and LOCK) once an update has
   succeeded and MIN_SEG, PIVOT, FD_TAP, GAIN and any coefficients loaded by hand through SHADOW and SWAP
   hold their final values. Later updates then run with these settings. After a FIFO restart, steps 2
   and 3 are repeated with ALIGN alone, because FD_TAP and GAIN writes are refused until core_rst_n.
   CTRL = 0x2 turns the correction off and leaves LOCK set.

Pins
====

Signal pins are on M4 (west and east edges) and M5 (north and south edges), as the data flow runs. From
release 1.4 the die is 238.140 x 171.180 um (run s47); releases 1.0 to 1.3 had 240.192 x 172.800 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - tx_in_i, tx_in_q, tx_in_valid, tx_in_ready (34), in the north band
   * - east
     - M4
     - tx_out_i, tx_out_q, tx_out_valid, tx_out_ready (34), in the north band
   * - north
     - M5
     - core_clk (within 10 um of the middle of the edge), aclk, core_rst_n, the AXI4-Lite slave (124
       pins with s_axi_aresetn), irq, scan_mode, scan_en, scan_in[15:0], scan_out[15:0]
   * - south
     - M5
     - orx_clk, orx_rst_n, orx_valid, orx_data[63:0], between the coupler capture pairs

Power
=====

VDD and VSS are pins on every M9 strap of the block's mesh: 1.6 um wide, one strap of each net every
10.8 um, running north to south over the whole core, with the first and last strap of each net within
8.1 um of the core edges. The M8 straps below them run east to west at the same pitch. The chip's grid
must land on every M9 strap, or the block's drop rises above the figure below.

At the sustained transmit workload, with one model update, the block draws 96.3 mW at TT at 1474.56
Msps, and its static drop, fed at all of its M9 pins, is 1.24% on VDD (8.7 mV) and 1.22% on VSS (8.5 mV)
(release 2.0, run s61). Release 1.4 drew 81.1 mW at 1228.8 Msps with 1.12% and 1.02% (run s47). Release 1.2 drew 80.5 mW there (run s22), and 81.7 mW over the update alone (6 to 27 us of the
run) with the same drop (run s24). The limit of 2.5% of the
supply on each rail is the block's share of the chip's budget: the chip's own drop from its bumps to the
block's M9 pins adds to it, so eight copies fed from a chip grid that drops 1% at their pins stay within
3.5% in all. For IR analysis each 256x64 macro counts 1.8 mW and each 128x64 macro 1.2 mW at the grade
(1.5 and 1.0 mW up to release 1.4), all active at once, so the power and the drop are estimates where the
macros are concerned.

Clock arrival at the neighbours
===============================

The port budgets count from the mean clock arrival at the block's own port registers. In release 2.0
(run s61) the mean arrival at the registers is 331.2 ps for core_clk and 334.5 ps for aclk at the slow
corner (192.2 and 192.9 ps at the fast corner), from the clock pin, since core_clk is held 20 ps later
against the divided trees at the grade. Release 1.4's port-register arrivals were 310.5 and 311.3 ps (run
s47) and release 1.2's 308.2 and 312.1 ps (run s22). The registers of the neighbours that launch into tx_in and capture
tx_out, and the AXI master's, must be clocked at those arrivals. A neighbour clocked earlier or later
moves the port budgets by the difference, which the chip's timing then has to cover.

Dividers and reset order
========================

The two divider flops run on core_clk and are held while the registered core reset is asserted. On the
first core_clk edge after the release both rise, so every solve_clk rising edge falls on a train_clk
rising edge. While core_rst_n is asserted train_clk and solve_clk stop, so their logic leaves reset on
their first edges after the release.

The five domains come out of reset in this order: core_clk at the release of core_rst_n (through its
two-register synchronizer), then train_clk and solve_clk on their first edges, aclk at the release of
s_axi_aresetn, and orx_clk at the release of orx_rst_n, which may come at any time. The block raises
STATUS.READY once every domain has left reset. The three resets may be released in any order.

Scan
====

Scan is inserted after placement: every register is a mux-scan flop, in 16 chains, each stitched by
location from scan_in[k] to scan_out[k]. Release 1.2 has chains of 568 or 569 flops (9,100 in all);
release 1.1 had 566 to 572. Every clock gate takes scan_en as its test enable, so shift reaches every
register whatever the gates' functional enables. A chain that passes from one clock tree
to the next takes a lockup latch (DLLx1) there, 16 in all. In scan_mode = 1 the four clock muxes select
the core_clk pin, so every register shifts on one clock; scan_en = 1 selects the scan inputs. Shift runs
at 100 MHz (the shift constraints). scan_mode may change only with core_clk stopped and all three resets
asserted, and functional operation after shift starts with all three resets. Each chain ends on a
core_clk register, so scan_out carries a core_clk register in the functional mode too.

Release 3.0
===========

Release 3.0 is the three-tap derivative ``pimd_t3``: release 2.0's RTL at TAPS 3, at the specification's
clocks of releases 1.0 to 1.4, laid out as a level of its own for radio units whose antenna's passive
nonlinearity has a longer memory. Ports, pin names, directions, layers, sizes, sides and order along each
edge, the register addresses, CTRL.LOCK and PARAMS.REVISION 2 are unchanged. Software sees six
coefficients per bank (SHADOW and ACTIVE k = 0 to 5), eight segments of 512 samples, and these values:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
     - release 3.0 (pimd_t3)
   * - TAPS, PARAMS
     - 2, 0x00021042
     - 2, 0x00021042
     - 3, 0x00020863
   * - MIN_SEG at reset, CLIP_MASK bits
     - 8, [15:0]
     - 8, [15:0]
     - 4, [7:0]
   * - injector latency
     - 12 core_clk cycles, 9.77 ns
     - 12 core_clk cycles, 8.14 ns
     - 12 core_clk cycles, 9.77 ns
   * - update
     - 6,852 solve_clk cycles
     - 6,852 solve_clk cycles
     - 8,261 solve_clk cycles
   * - core_clk
     - 1228.8 MHz, 813.8 ps
     - 1474.56 MHz, 678.2 ps
     - 1228.8 MHz, 813.8 ps
   * - aclk and orx_clk
     - 614.4 MHz, 1627.6 ps
     - 737.28 MHz, 1356.4 ps
     - 614.4 MHz, 1627.6 ps
   * - transmit in, transmit out
     - 300 ps, 400 ps
     - 250 ps, 334 ps
     - 300 ps, 400 ps
   * - observation in, AXI4-Lite in, out and irq
     - 700 ps, 720 ps, 800 ps
     - 584 ps, 600 ps, 667 ps
     - 700 ps, 720 ps, 800 ps
   * - die
     - 238.140 x 171.180 um, 40,765 um2
     - 239.058 x 171.720 um, 41,051 um2
     - 252.720 x 184.140 um, 46,536 um2
   * - core
     - 233.820 x 166.860 um (618 rows)
     - 234.738 x 167.400 um (620 rows)
     - 248.400 x 179.820 um (666 rows)
   * - east pins (tx_out)
     - x = 238.140 um
     - x = 239.058 um
     - x = 252.720 um, the same y
   * - north pins
     - y = 171.180 um
     - y = 171.720 um
     - y = 184.140 um; the groups east of the middle of the edge 12.528 um east of release 1.1's
   * - south pins (observation port)
     - 2.160 um west of release 1.1's
     - 0.864 um west of release 1.1's
     - 12.528 um east of release 1.1's, with the east coupler capture pairs
   * - VDD and VSS
     - 22 M9 straps a net, M8 offset 2.43 um
     - 22 M9 straps a net, M8 offset 2.7 um
     - 23 M9 straps a net, M9 offset 2.7 um, M8 offset 0.81 um
   * - power at TT on the workload
     - 81.1 mW (66.0 pJ a sample)
     - 96.3 mW (65.3 pJ a sample)
     - 83.1 mW (67.7 pJ a sample), run s70
   * - static drop at the M9 pins
     - 1.12% on VDD, 1.02% on VSS
     - 1.24% on VDD, 1.22% on VSS
     - 1.48% on VDD, 1.13% on VSS, run s70

Against release 1.4 the clocks, port budgets and ALIGN's scale are the same, so a DELAY measured for
release 1.4 holds. Against release 2.0 the clocks and every port budget return to release 1.4's, and a
DELAY measured at the grade must be measured again, since twelve cycles are 9.77 ns again. The west pins
keep release 1.1's positions. The chip must take the derivative's own LEF, abstract and timing views.

Hand-off name
-------------

The derivative (``CONFIG=pimd_t3``) is placed in the chip as a cell of its own, ``pimd_t3``, so its
hand-off views carry that name, in their file names and inside. The routed database, DEF and GDS in
``build/pimd_t3/final`` keep the RTL top ``pimd``, which the sign-off reads. Each configuration sets the
name once, as ``HANDOFF_CELL`` in ``configs/pimd.mk`` and ``configs/pimd_t3.mk``. The grade's views keep
the name ``pimd`` and are written exactly as before.

The database can't rename its block, so the writers give every view the name ``pimd`` and the flow
renames it in the lines below. Apart from these lines, each view is the one that the grade's code writes
from the same database. Each read-back check compares the names with ``HANDOFF_CELL`` before anything
else, and a view with another name fails it.

.. list-table::
   :header-rows: 1

   * - view
     - name
     - renamed by
     - checked by
   * - ``pimd_t3.gds``
     - top cell
     - ``flow/handoff_gds.py``, which reads the merged GDS with KLayout, renames the top cell and writes
       the layout again with its library name and units
     - the GDS check
   * - ``pimd_t3.lef``
     - ``MACRO``, ``FOREIGN`` and the macro's ``END``
     - the rewrite of the abstract in ``flow/handoff.tcl``
     - the LEF check
   * - ``pimd_t3.v``, ``pimd_t3.pg.v``
     - top module
     - ``flow/handoff.tcl``, in the line that declares the module
     - the GDS check (both) and each flat check (``pimd_t3.v``)
   * - ``pimd_t3.spef``
     - ``*DESIGN``
     - ``flow/handoff.tcl``, in the header
     - each flat check
   * - ``pimd_t3.func.sdc``, ``pimd_t3.shift.sdc``
     - ``current_design``
     - ``flow/handoff.tcl``, after ``write_sdc``
     - the flat checks of the mode
   * - ``pimd_t3.func.slow.lib`` and the other models
     - cell ``pimd_t3`` in library ``pimd_t3_func_slow`` (mode and corner as in the file name)
     - ``write_timing_model -cell_name -library_name``
     - the model check of the mode and corner

The constraint and model sessions read ``pimd_t3.spef`` into the database of ``pimd``. The timer warns
that the names differ and annotates the parasitics all the same. ``make check_pins`` reads the LEF of the
configuration's hand-off cell.

Release 2.0
===========

Release 2.0 is release 1.4's function at a speed grade of 1474.56 MHz (48 x 30.72 MHz), for the radio
unit's wider-band variant. It is a new layout of re-timed RTL. Software sees the same block: the register
map, CTRL.LOCK, PARAMS.REVISION 2, the access timing and the latency of 12 core_clk cycles are release
1.4's, and the update still takes 6,852 solve_clk cycles. Twelve cycles are now 8.14 ns. The analog loop
that ALIGN compensates is fixed in time, so software must measure ALIGN again at the grade: a loop of
100 ns takes a DELAY of about 147 rather than 123, and the largest DELAY, 1,023, covers 694 ns of loop in
place of 833 ns.

For the chip every clock, every port budget and the outline change:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
   * - core_clk
     - 1228.8 MHz, 813.8 ps
     - 1474.56 MHz, 678.2 ps
   * - aclk and orx_clk
     - 614.4 MHz, 1627.6 ps
     - 737.28 MHz, 1356.4 ps
   * - train_clk and solve_clk (inside)
     - 1627.6 and 3255.2 ps
     - 1356.4 and 2712.8 ps
   * - transmit in, transmit out
     - 300 ps, 400 ps
     - 250 ps, 334 ps
   * - observation in (orx_clk)
     - 700 ps
     - 584 ps
   * - AXI4-Lite in, out and irq (aclk)
     - 720 ps, 800 ps
     - 600 ps, 667 ps
   * - die
     - 238.140 x 171.180 um, 40,765 um2
     - 239.058 x 171.720 um, 41,051 um2
   * - core
     - 233.820 x 166.860 um (618 rows)
     - 234.738 x 167.400 um (620 rows)
   * - east pins (tx_out)
     - on the east edge at x = 238.140 um
     - on the east edge at x = 239.058 um, the same y
   * - north pins
     - at y = 171.180 um
     - at y = 171.720 um; the groups east of the middle of the edge 1.296 um further east than in
       release 1.4 (0.864 um west of release 1.1's)
   * - south pins (observation port)
     - 2.160 um west of release 1.1's
     - 0.864 um west of release 1.1's, with the east coupler capture pairs
   * - west pins (tx_in)
     - unchanged
     - unchanged
   * - VDD and VSS
     - 22 M9 straps of each net, M8 offset 2.43 um
     - the same layers, widths and pitch, M8 offset 2.7 um
   * - power at TT on the workload
     - 81.1 mW (66.0 pJ a sample)
     - 96.3 mW (65.3 pJ a sample), run s61
   * - static drop at the M9 pins
     - 1.12% on VDD, 1.02% on VSS
     - 1.24% on VDD, 1.22% on VSS, run s61

Each budget keeps release 1.4's share of its period, in whole ps, and still counts from the mean clock
arrival at the block's own port registers (Clock arrival at the neighbours gives the arrivals). Pin
names, directions, layers, sizes, sides and the order along each edge are release 1.1's. The chip must
take release 2.0's LEF, abstract and timing views, which are written at the grade's periods, and place
the block on the new outline. The power and drop count the macros at 1.8 and 1.2 mW, the specification's
1.5 and 1.0 mW scaled with the clocks.

Release 1.4
===========

Release 1.4 is a new layout of release 1.3 at a smaller outline. Software sees no change: the register
map, CTRL.LOCK, PARAMS.REVISION 2, the latency of 12 core_clk cycles and the update time of 6,852
solve_clk cycles are release 1.3's. For the chip the block is 1.8% smaller, and its abstract changes:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.3
     - release 1.4
   * - die
     - 240.192 x 172.800 um, 41,505 um2
     - 238.140 x 171.180 um, 40,765 um2
   * - core
     - 235.872 x 168.480 um (624 rows)
     - 233.820 x 166.860 um (618 rows)
   * - east pins (tx_out)
     - on the east edge at x = 240.192 um
     - on the east edge at x = 238.140 um, the same y
   * - north pins
     - at y = 172.800 um
     - at y = 171.180 um; the groups east of the middle of the edge (core_clk, the AXI4-Lite slave,
       aclk, irq, scan_mode, scan_en, core_rst_n and the north-east scan inputs) 2.160 um further west
   * - south pins (observation port)
     - x = 112.524 to 145.740 um
     - 2.160 um further west, with the east coupler capture pairs
   * - west pins (tx_in)
     - unchanged
     - unchanged
   * - VDD and VSS
     - M9 and M8 straps, 1.6 um wide, every 10.8 um per net
     - the same layers, widths and pitch: 22 M9 straps of each net, 1.62 um shorter, and M8 straps (16
       of VSS, 15 of VDD) at the new M8 offset, the first VSS strap 2.43 um above the core's south edge
       in place of 1.0 um

Pin names, directions, layers, sizes, the side of every pin and the order of the pins along each edge
are release 1.1's, so the chip's routing to the block keeps its order; only the pin positions move, in
whole groups, by the amounts above. The chip must take release 1.4's LEF, abstract and timing views, and
place the block on the new outline. The chip's grid must still land on every M9 strap (Power).

Release 1.3
===========

Release 1.3 is release 1.2 changed in its metal and via layers alone. The new logic is made from the spare
cells that release 1.2 placed, and no cell is added or moved. It adds CTRL.LOCK, which software sets once
the block is set up, so that a stray write cannot change the training settings or the coefficients
afterwards. While LOCK is set, writes to GAIN, MIN_SEG, PIVOT, FD_TAP and SHADOW complete with SLVERR,
and only core_rst_n clears it (Interface, section Lock). PARAMS.REVISION reads 2.

In every release, software must write the bits of CTRL that are not listed as zero. Releases 1.0 to 1.2
ignore writes to bits 31:1, but in release 1.3 bit 1 is LOCK, and a release 1.2 driver that writes ones
there would lock the block until core_rst_n. A driver tells the releases apart by PARAMS.REVISION:

.. list-table::
   :header-rows: 1

   * - REVISION
     - release
     - registers added
   * - 0
     - 1.0
     - none
   * - 1
     - 1.1 and 1.2
     - OUT_SAT, IRQ_EN.OUT_SAT, IRQ_STATUS.OUT_SAT
   * - 2
     - 1.3
     - CTRL.LOCK

For the chip, release 1.3 is release 1.2. The outline (240.192 x 172.800 um), the pins, their layers,
shapes and order, the supply pins and the power grid are unchanged, and so are the port budgets, the
latency of 12 core_clk cycles and the update time of 6,852 solve_clk cycles. A chip that integrated
release 1.2 keeps its floorplan and power connection. The netlists and parasitics follow the changed
metal, so the timing views must be taken from release 1.3's hand-off and not from release 1.2's.

The change takes 22 of release 1.2's 300 spare cells (21 gates and the LOCK flop, ``runs/r12-lock.rst``)
and reroutes 53 nets. Its wiring lies on M1 to M7, so the masks of M1 to M7 and V1 to V6 change, and
those of the base layers and of V7 to M9 are release 1.2's. The power at TT on the workload run is
80.5 mW, as in release 1.2, and the drop at the M9 pins is 1.11% on VDD and 1.15% on VSS (run s28). LOCK
enters scan chain 15, which grows from 568 to 569 flops. The other chains and the lockup latches are
unchanged, and 278 spare cells are left for a later change.

Release 1.2
===========

Release 1.2 is a new layout of changed RTL with the function, register map and PARAMS.REVISION of
release 1.1: software sees no change. Its RTL clocks the register banks that hold most cycles through
69 clock gates (plan, section Clock gates), repairs hold to a smaller margin and carries 300 spare
cells for a later metal-only change.

For the chip, the outline (240.192 x 172.800 um), the pins, their layers, shapes and order, the supply
pins and the power grid are those of release 1.1: the hand-off LEF of release 1.2 matches a table of
pins taken from release 1.1's routed DEF (``make check_pins``: 282 pins). The floorplan and power
connection of a chip that integrated release 1.1 stay as they are. What changes:

- The timing models, netlists and parasitics are new and must be taken from release 1.2's hand-off. The
  port budgets are met against the clock arrivals above, which moved by up to 6 ps.
- The block draws 80.5 mW at TT on the workload run, 5.7 mW less than release 1.1, so eight copies draw
  46 mW less. The drop at the M9 pins is 1.11% on VDD and 1.15% on VSS.
- Scan: the chains are restitched (568 or 569 flops each), with 16 lockup latches; scan_en opens every
  clock gate.
- Spare cells: 30 groups of ten (two SDFHx1, INVx2, BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1,
  XOR2x2) on a grid over the core, named ``spare_NN_K``, with every input on a tie cell of the group
  (``spare_NN_tie``) and their outputs open. The spare flops' clock pins are tied, so they stand outside
  the clock trees and the chains until a change uses them.

Release 1.1
===========

Release 1.1 is release 1.0 with OUT_SAT, IRQ_STATUS.OUT_SAT and PARAMS.REVISION, made as an ECO on the
routed database of release 1.0 (``runs/r09-eco.rst``). The outline, the pins and their order, the ports,
the power grid and the place of every released cell are those of release 1.0, so a chip that integrated
release 1.0 takes release 1.1 without a change to its floorplan or its power connection. The ECO added
263 cells (254 of the patch, seven isolation buffers and two clock buffers), removed 70 that drove
nothing afterwards, changed 13 released cells to their SLVT twins of the same footprint, moved none, and
rerouted 495 nets (run s09). The new logic lies in the register block's area near the north edge and
beside the injector's output stage (``doc/pimd_eco_layout.png``).

irq now also rises for a limited transmit sample when IRQ_EN.OUT_SAT is set, at the first aclk edge after
the core_clk edge that sets IRQ_STATUS.OUT_SAT. Software that wants to know whether the correction drives
the DAC into saturation reads OUT_SAT or enables that interrupt (Software sequence, step 5).

The port timing changes little: the ECO reads tx_out_ready and the output buffer's state through the
SLVT twin of the gate that forms the buffer's enable, so the output stage's worst setup slack rose from
15.3 ps to 35.0 ps in the ECO stage's own timing. The hand-off views of release 1.1 are written by ``make
eco_handoff`` into ``build/pimd_eco/handoff``, with the same read-back as those of release 1.0 (10 of 10
checks passed).

Open items
==========

Release 2.0 (runs s61 and s62) meets every target of the specification at the grade, and
``signoff/pending`` is empty, as release 1.4 did at 1228.8 MHz (runs s47 and s49). Releases 1.2 and 1.3
missed the utilization of 56% at the outline of release 1.1, which release 1.4 gives up. The chip team should know the following limits of what was checked.

- The SRAM and register-file macros have typical-only Liberty views and the specification's power
  figures, so timing through them, the power and the IR drop are estimates.
- ASAP7 has no LVS deck: the sign-off traces the metal and vias of the GDS to the cells' pins and
  extracts no device. Its DRC deck ran on 87 of release 2.0's 432 windows (and of release 1.4's 432).
- The hand-off views were read back by the project's own router and timer only, not by a chip-level
  flow.
- Until release 1.1 the interface specification did not fix the core_clk cycle at which an AXI write
  takes effect relative to an internal event, so a write-1-to-clear of IRQ_STATUS.CAPTURE_DONE in the
  cycle after a capture ends is not verified (surviving mutant 104 of release 1.0). The specification now
  gives that edge (AXI4-Lite timing), but no test checks it for CAPTURE_DONE.
- The static drop is judged at the workload run's average activity; over the update alone it is the
  same to 0.01% (run s24).

Hand-off views
==============

``make handoff`` writes the views of the routed block into ``build/pimd/handoff`` (below ``PIMD_OUT``) from
the finish stage's database, and then reads each of them back. Both steps take under a minute. The scripts
are ``flow/handoff.tcl`` and ``scripts/check_handoff.tcl``, and the rules are in ``flow/handoff.mk``. Two
sessions run side by side, of 4 threads each when writing and 3 when checking. ``HANDOFF_THREADS`` and
``CHECK_THREADS`` can lower these counts. The files below are the grade's. Those of the derivative are
named after its own cell (see Release 3.0 hand-off name).
``make check_pins`` then compares the LEF's outline, pin names, directions, layers, shapes and order
along each edge with release 2.0's pin table (``signoff/pins_release20.tsv``, derived by
``scripts/pin_move.py`` from release 1.1's table), and each signal pin's side, order, layer and size, and
the supply straps' layers, widths and pitch, with release 1.1's table (``signoff/pins_release11.tsv``,
written by ``scripts/pin_table.py`` from release 1.1's routed DEF).

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corner
     - content
     - read back with
   * - ``pimd.gds``
     - 
     - 
     - merged layout with fill, as written by the finish stage
     - KLayout, against the masters and instance counts of ``pimd.pg.v``
   * - ``pimd.lef``
     - 
     - 
     - abstract of the block
     - the router, into an empty database with the kit's technology LEF, for size, pins and obstructions
   * - ``pimd.v``
     - 
     - 
     - netlist without supply pins, without fill, decap and tap cells
     - flat timing in the router's timer, and the cell list against the GDS
   * - ``pimd.pg.v``
     - 
     - 
     - netlist with supply pins and every instance of the layout
     - the cell list against the GDS
   * - ``pimd.spef``
     - 
     - both
     - parasitics of the one extraction corner
     - flat timing
   * - ``pimd.func.sdc``
     - func
     - both
     - constraints as the chip's timing reads them
     - flat timing
   * - ``pimd.shift.sdc``
     - shift
     - both
     - constraints as the chip's timing reads them
     - flat timing
   * - ``pimd.func.slow.lib``
     - func
     - SS
     - timing model, library ``pimd_func_slow``
     - the timer, in a top of the same ports, against flat timing
   * - ``pimd.func.fast.lib``
     - func
     - FF
     - timing model, library ``pimd_func_fast``
     - as above
   * - ``pimd.shift.slow.lib``
     - shift
     - SS
     - timing model, library ``pimd_shift_slow``
     - as above
   * - ``pimd.shift.fast.lib``
     - shift
     - FF
     - timing model, library ``pimd_shift_fast``
     - as above

Abstract
--------

The abstract is 239.058 um by 171.720 um, the die of the routed block. Signal pins lie on M4 at the west and
east edges and on M5 at the south and north edges. Obstructions cover the whole die on M1 to M7, the edge
pins included, as in the kit's own macro abstracts, so the chip routes no signal across the block. VDD and
VSS carry the grid's 1.6 um straps as pins, 22 of each on M9 and 16 of each on M8. The
router's abstract writer gives the supplies their M9 pins only and lists the M8 straps as obstructions, so
``flow/handoff.tcl`` rewrites the supply pins from the grid.

Netlists
--------

``pimd.pg.v`` holds all 612,552 instances of the layout. ``pimd.v`` leaves out the 545,253 fill, decap and
tap cells, which have no timing view, and holds 67,299 instances (release 2.0, run l59). Both are written from the same database as
the GDS.

Parasitics and constraints
--------------------------

The platform has one extraction rules file with a single process corner, so one SPEF serves the slow and the
fast corner. The constraints are written after the mode's SDC is read with both corners loaded, so the port
budgets name the reference register that both corners choose, as a plain ``-reference_pin``. They name the
library cells of both corners, and a session with one corner loaded warns that the other corner's libraries
are missing. Their ``set_driving_cell`` names a slow-corner buffer.

Timing models
-------------

Each model is written in a session of its own, with only its corner loaded, from the routed database,
``pimd.spef`` and a copy of the mode's SDC without ``set_driving_cell``. With both corners loaded, the
writer would give the fast model the slow clock-to-output times, and a driving cell would be counted into
every arc, the clock's included. The models keep the constraints' derates in their setup and hold arcs, but
not in their clock-to-output arcs, so the chip's own derates must apply to the block's delay arcs as to any
cell's. The clock insertion delay of each clock pin is given by clock tree path arcs, which count only with
propagated clocks. Exceptions with ``-through`` or ``-to`` are left out of the models. Those of
``pimd.func.sdc`` lie inside the observation crossings, away from the ports.

Read-back
---------

``make handoff_check`` repeats the read-back. It runs every time, and each check runs whatever the others
give. Each model is put into a top with the block's ports and timed with the clocks, uncertainty, loads,
case analysis and derates of the mode's written constraints. The port budgets there count from the clock
pin, so each budget is moved by the flat clock arrival at its reference register (the late arrival for an
input's max delay and an output's min delay, the early one otherwise). The flat timing reads ``pimd.v``,
``pimd.spef`` and the written constraints without the driving cell, at the same corner.

Ports are grouped by the ``[[timing.port]]`` entries of ``signoff/pimd.limits.toml``, inputs and outputs
apart, and the rest under "other". Clock ports are left out, because their slack is that of the block's own
registers. In every group the model must time as many ports as flat timing, at setup and at hold, and its
worst slack must lie within the following limits of the flat one:

.. list-table::
   :header-rows: 1

   * - ports
     - model minus flat
     - reason
   * - inputs
     - -2 ps to +2 ps
     - the same paths through the same tables, apart from interpolation
   * - outputs
     - -(2 ps + spread) to +2 ps
     - flat timing credits the clock path that the launching register shares with the reference register
       of the output delay, which the model can't hold; spread is the late minus the early clock
       arrival at the reference register

The read-back of the released block (run s07, commit 915e7e9) gave these extremes of the model minus
flat slack, over all groups:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - inputs (ps)
     - outputs (ps)
     - spread (ps)
   * - func
     - SS
     - -0.89 to +0.01
     - -34.97 to -20.60
     - 40.06 to 42.89
   * - func
     - FF
     - -0.19 to 0.00
     - -19.77 to -12.22
     - 23.01 to 24.95
   * - shift
     - SS
     - 0.00
     - -0.45 to -0.24
     - 42.21
   * - shift
     - FF
     - 0.00
     - -0.17 to -0.02
     - 22.92

In the func mode the scan inputs, scan_en and scan_mode are untimed, in the model as in flat timing.
