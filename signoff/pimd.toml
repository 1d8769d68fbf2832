include = "signoff/pimd.limits.toml"
design = "design.json"
patience = 3

# aclk rises on core_clk rising edges, so the bridge between them is timed as one domain
related_clocks = [["core_clk", "aclk"]]

# release 2.0: power at TT on the workload run, measured as release 1.1 was (no [power] section, so the
# default mode, corner, run and window), at most 98.3 mW at 1474.56 Msps: release 1.2's goal of 81.9 mW at
# the same energy per sample, 66.65 pJ (the plan, section "Release 2.0: a speed grade at 1474.56 MHz")
[[goal]]
figure = "power_mw"
max = 98.3

# release 2.0: the die at 56.0% utilization of the grade's routed used area, 22,104 um2 (run l57), at 1.4:1
# with 2.16 um margins; the outline for 56.25% lies below it (the plan, section "Release 2.0: a speed grade
# at 1474.56 MHz", and doc/plan.rst, Outline)
[[goal]]
figure = "die_area_um2"
max = 41230

[files]
synth = "build/pimd/synth/pimd.v"
def = "build/pimd/final/pimd.def"
gds = "build/pimd/final/pimd.gds"

# scan ports in the functional mode, where the specification gives them no budget: the chains end on
# core_clk flops, so they are held to the transmit budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.334]

[[mode]]
name = "func"
sdc = ["constraints/pimd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimd.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# checks beyond the locked bench: for the clock gates, updates back to back and after a SEGMENTS result,
# settings rewritten after a long idle and the FIFO after a stopped link, captures and updates at the
# largest coupler delays (DELAY 1023 and 1022), captures commanded across the FIFO's restart after an orx
# reset with the link running, invalid until the FIFO reads again and its start has set ALIGN_STALE and
# valid from then on, two updates whose solve scales by a shift of one or more, and an update after
# one that stopped with RANGE in its read pass and a MIN_SEG write in the first slot after BUSY fell, and
# an update that must stop with RANGE where a quotient of the diagonal step saturates
[[extra_bench]]
top = "pimd_gate_tb"
files = ["tests/model/pimd_model_pkg.sv", "tests/tb/pimd_gate_tb.sv"]
plusargs = ["+test=back_to_back +seed=1", "+test=after_segments +seed=2", "+test=idle_reload +seed=3",
            "+test=idle_fifo +seed=4", "+test=max_delay +seed=5", "+test=restart_capture +seed=6",
            "+test=high_level +seed=7", "+test=range_carry +seed=8", "+test=divide_range +seed=9"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the scan ports are tied off in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_orx_fifo/wr_gray", "u_orx_fifo/wr_flush", "u_orx_fifo/wr_slip"]
reason = "observation FIFO write pointer (Gray coded) and flush handshake into train_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_orx_fifo/rd_gray", "u_orx_fifo/rd_req", "u_orx_fifo/rd_ack"]
reason = "observation FIFO read pointer (Gray coded) and flush handshake into orx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_orx_fifo/mem"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst/core_rst_q"]
modes = ["func"]
reason = "registered core reset brought to orx_clk to flush the FIFO write side"

# lockup latches of the scan chains, one where a chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) where a chain passes from one clock tree to the next"

# the slave answers OKAY or SLVERR only, so the low bit of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10); EXOKAY and DECERR are never given"

# write-data bits that no register field holds
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register field lies in bits 15:13 or 31:28 of any register, so writes ignore them"
