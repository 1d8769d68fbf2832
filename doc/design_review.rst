=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. A second
review of the plan added six cases (S1 to S6). After RTL freeze the changed floorplan, power grid and
outline were reviewed in the same way (T1 to T11), and the OUT_SAT change of release 1.1 was reviewed
from the requirements, the plan and the interface specification (U1 to U9). The power recovery of release
1.2 was planned with the findings P1 to P5, and its section Clock gates of the plan was then reviewed from
the requirements, the plan and the interface specification (V1 to V7). The configuration lock of release
1.3 was reviewed as a plan (L1 to L6), and the change as built, with its RTL and bench patches, layout
scripts and notes, was then reviewed from the requirements, the plan and the interface specification
(W1 to W9). The area recovery of release 1.4, a new layout of release 1.3's function at a smaller
outline, was planned with the findings A1 to A5. The speed grade of release 2.0 was planned with the
findings G1 to G5, and its re-timed RTL and constraints were then read by a reader who had no part in them,
against release 1.4's RTL, the interface specification and the limits (X1 to X4). The three-tap derivative
of release 3.0 was planned with the findings D1 to D6. Each row gives the
failing case, its severity, the fix and the test or run that covers it.
Runs are the testbench runs named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An 8-word FIFO read from a seen fill of 4 overflows within its first writes, because each pointer
       arrives one to three periods late.
     - serious
     - 16 words, 5-bit Gray pointers, read from a seen fill of 6, derived in the specification (Observation
       FIFO).
     - fifo (starts at several orx_clk phases and with a frequency offset), reset_orx
   * - R2
     - The FIFO latency differs by up to two words between starts and a slip shifts the stream for good,
       so a fit on a misaligned capture goes unnoticed.
     - serious
     - Every start and slip sets ALIGN_STALE, UPDATE is refused while it is set, and an ALIGN write clears
       it.
     - reset_core, reset_orx (refused update after a restart)
   * - R3
     - After core_rst_n the core side samples frozen train_clk and solve_clk state and loads a half-written
       shadow bank.
     - serious
     - The core side of every crossing into the divided domains is held in reset until one solve_clk cycle
       after they leave reset; accesses complete with SLVERR until READY.
     - reset_core (during a shadow-bank copy, a swap request and a capture)
   * - R4
     - With configuration in aclk registers, s_axi_aresetn alone turns the correction off mid-update.
     - serious
     - Every setting is a core_clk register reset by core_rst_n; s_axi_aresetn resets only the slave and
       the aclk half of the bridge.
     - reset_axi (output compared sample by sample through the reset)
   * - R5
     - A fit on raw coupler samples with 1% gain error or 0.5 degree phase error gives a correction near
       -41 dBc on a PIM-free path.
     - serious
     - Programmable complex gain and fractional-delay filter ahead of the basis terms and d.
     - coupler
   * - R6
     - A single tone gives a rank-deficient R whose pivots stay positive after rounding, so a wrong model
       is installed.
     - serious
     - Pivot floor PIVOT_SHIFT (default 2^-12 of the diagonal) and a 12-bit coefficient test, each with
       its own result code.
     - solver (tones at two levels, an all-zero capture)
   * - R7
     - The Gram store as one column of facing pairs is 67.2 um tall and leaves about 6 um for the
       injector band.
     - serious
     - The Gram store as two facing pairs side by side at the west end of the middle band.
     - first placed floorplan and its picture
   * - R8
     - A core sized from synthesis area ends at 59 to 64% after scan, tree and repair.
     - serious
     - Core sized from synthesis area x 1.12 x 1.16 plus taps, and sized again from the scan netlist and
       the first routed run.
     - the project's utilization script on the placed and routed design
   * - R9
     - The training engine at one sample a cycle needs about 55 products and puts the block near 60,000
       cells.
     - minor
     - One sample every two train_clk cycles with shared multipliers.
     - workload (update time figure), synthesis cell count
   * - R10
     - RVT clock cells take the divided trees to about 480 ps against 420.
     - minor
     - LVT clock buffers, dividers, muxes and flops; trees aimed at 380 ps (divided) and 320 ps.
     - the project's clock-tree script
   * - R11
     - A two-bit counter puts solve_clk's rising edge on train_clk's falling edge.
     - minor
     - The divide-by-4 flop toggles only while the divide-by-2 output is low; generated clocks state the
       edges.
     - assertion in the clock unit, every run
   * - R12
     - tx_in_ready driven from the east end misses its budget.
     - minor
     - A registered copy of the stall condition at each end.
     - timing of the tx_in_ready port
   * - R13
     - Reset entry accepts a transfer.
     - minor
     - core_rst_n is registered and tx_in_ready falls at the edge at which the pin is first sampled low.
     - reset_core
   * - R14
     - Clock muxes switched with clocks running give runt pulses.
     - minor
     - scan_mode changes only with core_clk stopped and all resets held.
     - integration rule; no functional test
   * - R15
     - The first sample of a segment uses the previous segment's samples, so a dropped segment leaks into
       the next.
     - minor
     - Leading history samples and clip taint over the filter and tap span (see S5).
     - clip
   * - R16
     - Full-scale samples overflow the basis terms.
     - minor
     - One scaling with a single saturation of e2, the same in the injector and training engine.
     - corners
   * - R17
     - An output stall during a capture slips the two captures apart unnoticed.
     - minor
     - A gap or stall on tx_out during a capture invalidates it.
     - capture
   * - R18
     - orx_rst_n resets the Gray write pointer in one multi-bit step.
     - minor
     - The read side stops using its synchronized copy before either pointer is reset.
     - reset_orx
   * - R19
     - Alignment in whole words pairs samples wrongly at odd loop delays.
     - minor
     - The delay is in samples; its odd part is applied on core_clk ahead of the packer.
     - capture (odd and even delays)
   * - R20
     - During core_rst_n the FIFO write side fills and counts false slips.
     - minor
     - The core reset reaches orx_clk through a reset synchronizer that holds the write side in flush.
     - reset_core
   * - R21
     - The FIFO at the middle of the south edge would sit in a macro pin channel.
     - minor
     - The coupler row's free span is in its middle.
     - first placed floorplan
   * - S1
     - With ready derived from raw tx_out_ready, a sink that raises ready only after it sees valid hangs
       the path for good.
     - serious
     - advance and tx_in_ready are registered copies of "the output buffer will have a free entry".
     - stalls (sink that waits for valid)
   * - S2
     - Two-point interpolation has gain cos(pi f / 1228.8 MHz), so a linear path with a half-sample offset
       trains intermodulation that the antenna does not have.
     - serious
     - An 8-tap programmable fractional-delay filter ahead of the gain.
     - coupler (linear path, half-sample offset, coefficients near zero)
   * - S3
     - A one-cycle gap in orx_valid shifts the alignment by two samples without any flag.
     - serious
     - Once started, any cycle with orx_valid low is a slip.
     - fifo
   * - S4
     - An ALIGN write computed from an old capture clears the stale status of a slip that came after that
       capture.
     - serious
     - EVENT_SINCE_CAPTURE; an ALIGN write clears ALIGN_STALE only if it is clear, and a slip in the same
       cycle wins.
     - fifo (slip during a readback, then an ALIGN write)
   * - S5
     - Clip flags and leading samples leave out the samples that interpolation reads.
     - minor
     - LEAD = TAPS + 6 covers the filter and the memory taps, for both the history and the taint.
     - clip
   * - S6
     - The transmit output budget does not say where the neighbour's clock arrives.
     - minor
     - Port delays count from the mean clock arrival at the block's port registers; the neighbours' clock
       must arrive within the same window, an integration condition.
     - sign-off port timing; doc/integration.rst
   * - T1
     - A capture SRAM (2.1 mA entering near its middle) has only M5 straps every 4.32 um; by the wires
       alone it drops 4.8 to 9.3 mV against a 4.5 mV share for macro connections.
     - serious
     - No change to the grid: the measured drop is what is signed off, and the worst VSS point of the
       release run is at a capture SRAM, 8.0 mV (1.15%) for the whole path from the M9 pins. M6 and M7
       over the SRAMs cost the capture buses their tracks (r06). The plan now gives the measured figure.
     - s07 (ir)
   * - T2
     - The hot-spot density behind "half the former peak" is 17 uA/um2, five times the average, and by the
       plan's rule M6 and M7 then drop up to 14 mV over one M6 span.
     - serious
     - No change: the rule counts straps alone, while the rails and M5 share the current. The worst VDD
       point of the release run is 9.4 mV (1.34%), at a hold buffer just east of the transmit capture
       row, not in the injector.
     - s07 (ir)
   * - T3
     - An M6 strap can end up to 15 um beyond the last M7 strap of its net at the east and west edges.
     - serious
     - No change: the dense M5 and the M8 and M9 straps near the edges feed the edge cells; the edges no
       longer hold the worst point (s04 had 43.9 mV there, s07 under 9.4 mV everywhere).
     - s07 (ir)
   * - T4
     - M6 and M7 exceed their 4 mV share at twice the average density when the rails are not counted.
     - minor
     - The shares are design aims, stated so in the plan; the measured total is 9.4 mV.
     - s07 (ir)
   * - T5
     - The register-file connection gives pitches but no widths or via cuts.
     - minor
     - Widths are those of the core straps (``flow/settings.tcl``, ``flow/pdn.tcl``); the register files no
       longer hold the worst point.
     - s07 (ir)
   * - T6
     - If the M9 pins sat only at the strap ends, one M9 strap would drop 27 mV.
     - minor
     - The plan and the integration notes now say that every M9 strap is a pin along its whole length and
       that the chip's grid must land on every strap.
     - doc/integration.rst (Power)
   * - T7
     - With VDD and VSS 5.4 um apart, one net's edge strap lies over 7 um from an edge, against the plan's
       7 um.
     - minor
     - The plan now gives the built figure, 8.1 um.
     - s07 database
   * - T8
     - Each rail feeds two rows, so a via stack carries 9.2 uA on average, not 5.
     - minor
     - Corrected in the plan.
     - doc/plan.rst (Power grid)
   * - T9
     - The die is 1.39:1, not 1.4:1, and 55.95% is under 56.0% if the target is a minimum.
     - minor
     - The 1.4:1 ratio is the core's. The project's utilization script holds the routed design to 56%
       within 0.5%, and it reads 55.88%.
     - own utilization check (s06)
   * - T10
     - The plan still described a north band holding the injector, with no band height and no region rule.
     - minor
     - The plan now says that no region holds the injector, why, and the band's height.
     - doc/plan.rst (Floorplan)
   * - T11
     - The shares add to exactly 17.5 mV from the block's own M9 pins, leaving nothing for the chip.
     - minor
     - The 2.5% is the block's share by the requirements; the integration notes state that the chip's drop
       to the M9 pins adds to it.
     - doc/integration.rst (Power)
   * - U1
     - A write to OUT_SAT taken two core_clk cycles before a limited sample leaves is performed before or
       after the count depending on a latency that the specification did not give, so two designs with
       different latencies meet every sentence and leave COUNT at 1 or 0.
     - serious
     - The specification gives the edge: the first core_clk edge at or after five cycles from the aclk edge
       at which the access is taken whose previous edge is a rising edge of solve_clk, and the response at
       the next aclk edge (interface.rst, AXI4-Lite timing).
     - corners: read and write sweeps against a limited sample and the exact irq edge. The absolute edge
       of an access is not checked by a test.
   * - U2
     - A read of OUT_SAT taken with a write at one aclk edge, with BREADY held low, returns a count whose
       edge the text left open.
     - minor
     - The read is performed as if taken alone at the aclk edge of the write's B handshake.
     - axi checks that the write goes first; the read's edge is not checked by a test.
   * - U3
     - An input of 32,767 with no correction: "limited by sat_16" could mean the sum overflowed or that the
       output sits on a rail, and the two readings count differently.
     - minor
     - Limited means the sum lies outside -32,768 to 32,767; a rail value alone is not limited, and with
       CORR_EN = 0 nothing is counted.
     - corners (full-scale samples with the correction off are not counted)
   * - U4
     - A limited sample that leaves at the edge at which core_rst_n is first sampled low, or at the next one,
       could be counted or not, and irq could pulse.
     - minor
     - Neither is counted nor sets a status bit; COUNT, IRQ_STATUS and IRQ_EN are reset at the next edge.
     - corners: a core reset in mid-stream leaves both registers at 0. The edges r and r + 1 are not
       checked one by one.
   * - U5
     - STATUS.READY was "every domain has left reset", while orx_rst_n leaves AXI unaffected, so a read
       of OUT_SAT during orx_rst_n could answer SLVERR or OKAY.
     - minor
     - READY covers the core_rst_n release sequence only, and only core_rst_n clears it.
     - not checked by a test
   * - U6
     - A read of 0x069 could answer SLVERR, zero or COUNT, since only writes to unlisted addresses were
       given.
     - minor
     - Any access to an unlisted or unaligned address completes with SLVERR, returns zero and changes
       nothing.
     - axi writes unlisted and unaligned addresses (SLVERR); reads of them are not checked.
   * - U7
     - A write to OUT_SAT while BUSY could be refused like the configuration registers or performed.
     - minor
     - Requests that meet: a write to OUT_SAT, CTRL, IRQ_EN, IRQ_STATUS or CAP_ADDR while BUSY is performed
       with OKAY.
     - not checked by a test while BUSY
   * - U8
     - "A read at edge n + 2 or later sees the sample" fails when a clear falls between, or COUNT holds at
       65,535.
     - minor
     - The sentence states both conditions.
     - corners (the count at the hold, and a clear at the meeting edge from 65,535)
   * - U9
     - The edge at which irq follows again after s_axi_aresetn was not given.
     - minor
     - irq follows IRQ_STATUS & IRQ_EN again from the second aclk edge at which s_axi_aresetn is sampled
       high.
     - not checked by a test
   * - P1
     - A unit gate open only in its phase closes once the sequencer drops start, so the engine never sees
       the edge on which it clears done; the next update waits for ever and BUSY stays set. A solve that
       ends with an error status freezes the solver the same way.
     - critical
     - Every unit enable is the unit's start, done or reset.
     - further bench back_to_back and after_segments; locked runs clip and solver (an update after one
       that ended with SEGMENTS). Dropping done from the solver's enable fails clip and solver with BUSY
       still set after 80,000 cycles.
   * - P2
     - A gate closed between segments stops the Gram accumulators' segment-end shift, so every word
       carries one value and the sums are never cleared.
     - serious
     - The accumulators, the FIFO read side and the odd-sample delay get no bank gate.
     - every update run of the locked bench, on the RTL and on both netlists (gatesim)
   * - P3
     - Gating every flop outside the injector saves at most 4 to 5 mW, so 10% cannot be reached.
     - serious
     - The target is 5% (81.9 mW), and each change was estimated from a breakdown before the RTL.
     - the breakdown before (run r10) and after (run r11), by class, unit and domain
   * - P4
     - A bank gate under a unit gate on solve_clk adds 90 to 150 ps against 55.7 ps of headroom.
     - moderate
     - One gate level on every path; unit and bank enables are combined in front of one gate.
     - the clock script's insertion per gated branch and its arrival gaps at every register pair
   * - P5
     - A core_clk copy of start beside a divided gate changes one core_clk cycle after that clock's edge,
       so RTL and netlist simulations start the engine one train_clk cycle apart.
     - moderate
     - Every enable into a train_clk or solve_clk gate obeys the phase rule or comes from a register of
       that clock.
     - the workload's update time and coefficients, equal on the RTL and on both netlists (gatesim)
   * - V1
     - The plan gave the OUT_SAT bank's enable as reset, transfer or write, so the count would never
       increment.
     - serious
     - The enable also takes the registered flag of a limited sample (as the RTL has it); the plan says so.
     - corners (one limited sample, a clear at the same edge, the hold at 65,535)
   * - V2
     - The capture gate's enable as written (reset, start, running) closes while done is high, so done
       never falls and the next capture ends at once.
     - serious
     - The enable includes every capture state other than idle, done among them (as the RTL has it); the
       plan says so.
     - capture, further bench back_to_back (capture then update, twice)
   * - V3
     - An enable named by state misses the last stages of a read pipeline, so the last Gram word or a
       read-back word is lost.
     - moderate
     - A bank loaded some edges after its state keeps its gate open until its last stage has loaded; the
       solver's read gate is open through the state that takes the last word.
     - solver, clip and coupler (coefficients equal to the model's), capture (CAP_DATA read-back)
   * - V4
     - If the divider flops were balanced as ordinary core_clk sinks, every divided register would sit
       at least 130 ps after core_clk.
     - moderate
     - The dividers stay on a tap at the core_clk pin, outside the tree's balancing; the plan says so.
     - clock script: arrival gaps of at most 73.9 ps at SS at every pair (run s22)
   * - V5
     - The static drop is judged at the run's average activity, which is lower with gates than while an
       update runs.
     - minor
     - The workload's update overlaps the stream; the drop over the update alone was measured as well.
     - sign-off ir check on the workload run; power and ir over 6 to 27 us of it (the update): 81.7 mW,
       1.11% on VDD and 1.15% on VSS (run s24)
   * - V6
     - The corrected-sample gate's odd-phase enable would clock the bank for ever if the phase stopped
       high.
     - minor
     - The phase register is held low while the engine is idle (as the RTL has it); the plan says so.
     - the gate activity check (corrected gate closed in 76% of train_clk edges)
   * - V7
     - The plan said a phase-rule register changes while the gate's latch is closed; it changes while
       the latch is open, with one core_clk period to arrive.
     - minor
     - The plan gives the edge for each divided clock and the budget of an enable from core_clk.
     - the sign-off's clock-gating checks in the slack check
   * - L1
     - A locked ALIGN stops the training loop. Every FIFO start and slip, and orx_rst_n alone, sets
       ALIGN_STALE, which only an accepted ALIGN write clears, so every later UPDATE would end STALE
       until core_rst_n.
     - critical
     - ALIGN stays writable under LOCK.
     - axi (lock sequence: orx_rst_n alone under LOCK, UPDATE refused as STALE, capture, ALIGN, UPDATE
       ends OK and swaps in new coefficients)
   * - L2
     - A refusal at the performed-write term would change the next state of at least 141 registers,
       whose enable multiplexers have no spare master, and put a spare gate on a late, wide net.
     - high
     - The refusal is decided in the registered decode bit ``dec_write_known`` a cycle or more before the
       write is performed. LOCK is set from registered terms of an accepted CTRL write and read back
       through the extra read-back register. The patch's changed registers are checked before any spare
       is taken.
     - the changed-register check of the ECO (exactly ``dec_write_known``, ``xfer_rdata_extra[1]`` and
       ``s_axi_rdata[16]`` and ``[17]``, with LOCK new), setup at SS on the ECO layout (+16.8 ps, run s28)
   * - L3
     - A metal-only change adds no cell, so utilization stays at release 1.2's 55.23% against 56% +/- 0.5.
     - high
     - Utilization stays open in ``signoff/pending`` for release 1.3 with that cause, and the README says
       that release 1.3 is not signed off on that check.
     - own utilization check on the ECO database (55.23%, run s28)
   * - L4
     - LOCK on a gated leaf, or a leaf rerouted as a whole, would shift the setting flops and could close
       the gap to solve_clk (73.9 of 80 ps) or core_clk insertion (318.0 of 350 ps).
     - medium
     - LOCK is the spare flop nearest an ungated core_clk leaf, joined by a stub on the clock layers. The
       leaf's other wires are held.
     - clock script on the ECO database (insertion 318.4 ps, skew 15.6 ps, gap 73.3 ps), shift hold at
       LOCK's scan link (+18.0 ps in the stage's timing, +11.8 ps worst in the sign-off, run s28)
   * - L5
     - A bound of twice the patch's nets ignores the tie nets, stubs and scan links that the stage must
       reroute, and removing filler cells would change base layers.
     - medium
     - The bound is twice the 53 nets that the stage must reroute, counted before the first sign-off run,
       and filler cells stay.
     - sign-off frozen check (base layers, ports, pins, pin order, outline, V7 to M9 unchanged) and
       goals (53 nets rerouted, at most 106; no cell added, removed, resized or moved), run s28
   * - L6
     - A release 1.2 driver that writes ones to unlisted CTRL bits would lock the block.
     - minor
     - REVISION reads 2, and the integration notes say that unlisted bits are written as zero.
     - axi, corners (PARAMS reads 0x0002_1042); ``doc/integration.rst``, Release 1.3
   * - W1
     - The sign-off configuration of release 1.3 was not in the repository, so a clean checkout could
       not sign the change off.
     - serious
     - ``signoff/pimd_eco.toml`` is committed, and ``make signoff`` runs it after release 1.2.
     - run s28
   * - W2
     - A clear of OUT_SAT under LOCK was only tried with a count of zero, so a design that ignores the
       clear under LOCK passed.
     - moderate
     - OUT_SAT is cleared under LOCK from a count of several hundred, against the model.
     - reset_axi (lock rules sequence), planted fault F03
   * - W3
     - No write was tried while BUSY and LOCK were both set, so a design that refuses CTRL then, or
       clears LOCK with a CTRL write during BUSY, passed.
     - moderate
     - CTRL writes with bit 1 clear during a capture under LOCK must be performed and leave LOCK set.
       Writes to the held registers then answer SLVERR.
     - reset_axi (lock rules sequence), planted faults F05 and F24
   * - W4
     - The plan's review findings had no rows here, so their covering tests were not recorded.
     - minor
     - Rows L1 to L6.
     - this table
   * - W5
     - The set-up sequence of the integration notes did not say that coefficients loaded by hand through
       SHADOW and SWAP must be in place before LOCK, after which SHADOW refuses writes.
     - minor
     - Step 6 of the sequence names them with the settings that LOCK keeps.
     - ``doc/integration.rst``, Software sequence; axi (lock sequence: SHADOW refused under LOCK)
   * - W6
     - The interface specification said that a LOCK refusal is decided one cycle before the write is
       performed, where the RTL gives at least one core_clk cycle.
     - minor
     - The specification says at least one core_clk cycle.
     - ``doc/interface.rst``, Lock
   * - W7
     - A driver could not tell a LOCK refusal from a BUSY refusal, nor knew whether a CTRL write cut off by
       s_axi_aresetn was performed.
     - minor
     - The specification says to read CTRL.LOCK and STATUS.BUSY after SLVERR and to read CTRL back after
       s_axi_aresetn.
     - ``doc/interface.rst``, Lock; reset_axi (LOCK after s_axi_aresetn, and after a cut-off CTRL write)
   * - W8
     - CTRL's address aliases written with bit 1 set, unaligned CTRL reads under LOCK and LOCK across
       s_axi_aresetn were untested.
     - moderate
     - Writes of all ones to CTRL's unaligned addresses and single-bit aliases must answer SLVERR and leave
       LOCK clear. Unaligned reads under LOCK return zero.
     - reset_axi (lock rules sequence), planted faults F06, F13 and F23
   * - W9
     - The faults planted to judge the bench were not recorded.
     - minor
     - The planted faults, and the runs that catch each, are listed in the run record.
     - ``runs/r12-lock.rst``, Planted faults
   * - A1
     - On the smaller die the 34 east pins and the 145 north pins of release 1.1's table lie outside it, a
       table taken from release 1.4's own LEF exists only after the floorplan that needs it, free pin
       placement cost core_clk 26.6 ps in run s19, and south pins kept in place leave orx_clk in front of
       u_cap_orx[4], which moves west with the east edge.
     - high
     - ``scripts/pin_move.py`` derives release 1.4's table from release 1.1's before the layout, moving
       whole groups with their edges and the east half of the north and south edges with the east
       capture pairs. The floorplan places pins from it. The pin check compares the LEF exactly with it
       and each signal pin's side, order, layer and size with release 1.1's table.
     - ``make check_pins`` (280 pins); a LEF with orx_clk moved one track, and one with orx_clk moved to
       the west end of the south edge, fail it; the floorplan check's pin-halo rule, which fails on a DEF
       with orx_clk in front of u_cap_orx[4] (``runs/r13-area.rst``)
   * - A2
     - The die goal breaks if the outline is derived again at 56.0% from a used area a little larger than
       release 1.3's, while the expected shrink drops a 56.0% outline below the band.
     - high
     - The first outline aims at 56.25% (618 rows by 233.82 um, 40,765 um2). It is kept while the routed
       utilization lies within 56.0% to 56.5%, else derived once more at 56.25% while that die meets the
       goal.
     - the utilization check's band of 56.0% to 56.5% (56.19% in s35; s34 read 55.95% and failed it); the
       die goal of 40,950 um2 in ``signoff/pimd.toml``
   * - A3
     - With M8 and M9 sharing one 1.0 um offset, the last VDD M8 strap ends 9.3 um from the north edge of
       the 166.86 um core, against the rule of 8.1 um.
     - medium
     - Each mesh layer's offset comes from its own core dimension: M8 2.43 um, M9 keeps 1.0 um
       (``doc/plan.rst``, Power grid).
     - the floorplan check's mesh rule (VSS 2.43 um and VDD 7.83 um from the south and north edges), which
       fails at the shared offset with 9.26 um; the IR figures of the sign-off
   * - A4
     - Releases 1.2 and 1.3 keep release 1.1's outline and pin shapes exactly, and release 1.3 has a frozen
       check and ECO-size goals, so "every target of 1.2 and 1.3" cannot hold for a new outline.
     - medium
     - The README names what release 1.4 replaces: the exact outline and pin shapes by the die goal and the
       pin rule of A1, and release 1.3's frozen and ECO-size goals retire with its configuration.
     - the README's target table; ``make check_pins``
   * - A5
     - Nothing holds the launch-to-capture gap below 80 ps when a new layout moves it, as release 1.2's two
       layouts of one RTL moved it from 60.7 to 73.9 ps.
     - minor
     - The gap is held to 80 ps by the clock script and reported against release 1.3's 73.3 ps with its
       cause.
     - the clock script on release 1.4's database; ``runs/r13-area.rst``
   * - G1
     - A crossing from train_clk or solve_clk into core_clk pays the difference of the two trees with the
       derate on both, about 89 ps, which ideal clocks at placement hide.
     - high
     - Placement times ideal clocks at release 1.4's insertion delays, with each crossing's derate as an
       inter-clock uncertainty, in the flow's settings only. The crossings are read again after the tree,
       and core_clk is held 20 ps later (347 ps) against the divided trees.
     - the clock pairs' slack at placement, after the tree and after routing, and the clock script's gap
       per pair of clocks, in ``runs/r14-grade.rst``
   * - G2
     - The locked list of open items with one row ``*`` reads as letting a miss stand unnamed.
     - medium
     - The project's own ``signoff/pending`` names each open item with its check, reason and figure, and
       is empty at release.
     - ``signoff/pending`` of the release commit; the release run
   * - G3
     - Unlocked constraints could close a path with an exception, and a design file left at 0.8138 ns would
       run the bench and the power activity at the old rate.
     - medium
     - The constraints are release 1.4's with only the derived numbers changed. The settings check compares
       the design file's and the constraints' clocks, uncertainties, crossing bounds and port budgets with
       the limits and allows only release 1.4's commands.
     - the constraints' difference in ``runs/r14-grade.rst``; ``make check_settings`` and
       ``make check_settings_fails``; the own crossing check
   * - G4
     - A latency fixed in cycles does not keep ALIGN's value, since the analog loop is fixed in time.
     - minor
     - ALIGN is measured again at the grade; the 10-bit DELAY covers 694 ns of loop at 1474.56 Msps.
     - ``doc/interface.rst``, Capture; ``doc/integration.rst``, Release 2.0; the further bench's max_delay
       run (DELAY 1023 and 1022)
   * - G5
     - The transmit-out and observation-in budgets were rounded 0.4 ps in the block's favour.
     - minor
     - 334 and 584 ps. The power goal of 98.3 mW stands in the sign-off configuration.
     - the locked limits; the settings check; the power goal in the sign-off run
   * - X1
     - The settings check passed constraints with an added clock latency, multicycle path, clock group or
       changed AXI output delay.
     - low
     - The check allows only release 1.4's commands, false paths for hold alone, and compares every port's
       maximum delay with its budget.
     - ``runs/r14-grade.rst``, Checks seen to fail
   * - X2
     - The interface and integration documents still gave aclk and orx_clk at 614.4 MHz.
     - low
     - 737.28 MHz.
     - ``doc/interface.rst``, ``doc/integration.rst``
   * - X3
     - The crossing report was release 1.4's, from run s46.
     - low
     - Regenerated from the release database.
     - ``doc/crossings.rst``
   * - X4
     - The hand-off views in the build folder were release 1.4's.
     - low
     - Written again from the release database.
     - ``make handoff`` on the release database
   * - D1
     - Release 2.0's testbench expects values that hold only at TAPS 2 (0x110 and 0x190 unlisted, PARAMS
       0x00021042, MIN_SEG reset to 8, latency 12, in-flight bound 14), so its axi and reset runs fail at
       TAPS 3 and a check could be dropped to mend them.
     - medium
     - Every TAPS-dependent expectation of the testbench and the further testbench is derived from
       ``PIMD_TAPS``: B, S, LEAD, the latency, the in-flight bound, PARAMS, MIN_SEG at reset, CLIP_MASK and
       the first unlisted bank words 0x100 + 4B and 0x180 + 4B. Each run counts its checks and the places
       in the testbench that made them.
     - every run at TAPS 3 (s69 derivative_sources, s70) and at TAPS 2 (s69 grade_sources), with the same
       number of check places per run at both TAPS; ``runs/r15-t3.rst``, Testbench
   * - D2
     - A clipped coupler sample taints the next LEAD samples, not the next TAPS - 1, so near a segment edge
       the taint reaches the next segment.
     - medium
     - The specification gives the reach as the sample and the next LEAD (9 at TAPS 3). The clip run adds a
       clipped coupler sample 3 to 9 samples before a 512-sample segment edge.
     - clip at TAPS 3, with CLIP_MASK and the SEGMENTS result checked against the model (s69, s70)
   * - D3
     - The derivative's limits had no outline, and a die goal derived from the project's own routed area
       would pass whatever that area came to.
     - medium
     - The outline is derived from the first routed design's used area, and at RTL freeze the die at 56.0%
       of the used area goes into the locked limits before the derivative is closed.
     - ``doc/plan.rst``, Outline at TAPS 3, and ``runs/r15-t3.rst``, RTL freeze: 25,042 um2 used (run
       l61), core 248.400 x 179.820 um, die 46,536 um2, die goal 46,588 um2
   * - D4
     - The latency of 12 at TAPS 3 rested on an injector sum stage whose slack moved by up to 137 ps
       between placements of the same RTL.
     - medium
     - The latency was decided from three placements with the injector's placement region before the
       specification and the testbench were written. It stays 12, and a latency of 13 would have split the
       sum in a TAPS 3 branch.
     - the sum stage before the placement's repair (+31.9, +6.0 and +17.4 ps with the first RTL; +21.0,
       +15.6 and +16.8 ps at seeds 1 to 3 on the final outline, l61, l63 and l64; gate -41 ps); the
       equivalence check of the TAPS 2 RTL against release 2.0 (``make equiv_release20``, s69)
   * - D5
     - Testbench and integration run times at TAPS 3 were not budgeted.
     - minor
     - The integration run records each step's time and the testbench's total against its bound.
     - s73: ``.ci/run`` on a fresh clone of 43ecbe4 with an empty HOME, 12 of 12 steps in 450 s; the
       testbench's runs 15.9 s of simulation at TAPS 3 and 13.7 s at TAPS 2, against 40 s (s69: 553 s)
   * - D6
     - Both layouts would hand off a cell named ``pimd``, and the integration notes compared the derivative
       with release 1.4 only.
     - minor
     - The derivative's views name the cell ``pimd_t3`` while its database keeps ``pimd``, and the
       integration notes compare it with releases 1.4 and 2.0.
     - ``doc/integration.rst``, Release 3.0; ``make CONFIG=pimd_t3 handoff`` on l61's database, 10 of 10
       read-back checks with every view named ``pimd_t3`` and seen to fail on views left as ``pimd``;
       ``make check_pins``, 280 pins
