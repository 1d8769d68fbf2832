# release 1.3: CTRL.LOCK and PARAMS.REVISION 2 as a metal-only change on the routed database of release 1.2,
# through its spare cells
include = "signoff/pimd.limits.toml"
design = "build/pimd_eco/src/design.json"
patience = 3

# aclk rises on core_clk rising edges, so the bridge between them is timed as one domain
related_clocks = [["core_clk", "aclk"]]

# power at TT on the workload run, measured as in release 1.2, within release 1.2's bound
[[goal]]
figure = "power_mw"
max = 81.9

[files]
synth = "build/pimd_eco/synth/pimd.v"
def = "build/pimd_eco/final/pimd.def"
gds = "build/pimd_eco/final/pimd.gds"

# scan ports in the functional mode, where the specification gives them no budget: the chains end on
# core_clk flops, so they are held to the transmit budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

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

# checks of the clock gates beyond the locked bench: updates back to back and after a SEGMENTS result,
# settings rewritten after a long idle, the FIFO after a stopped link
[[extra_bench]]
top = "pimd_gate_tb"
files = ["build/pimd_eco/src/tests/model/pimd_model_pkg.sv", "build/pimd_eco/src/tests/tb/pimd_gate_tb.sv"]
plusargs = ["+test=back_to_back +seed=1", "+test=after_segments +seed=2", "+test=idle_reload +seed=3",
            "+test=idle_fifo +seed=4"]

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

# The change adds, removes, resizes and moves no cell and keeps every filler cell (base_layers). Counted from
# build/pimd_eco/eco/nets.tsv before the first sign-off run, the stage must reroute 53 nets: 22 of the
# patch (21 gate outputs and LOCK's output), the tie nets of the 7 spare groups used, 2 stubs (LOCK's
# core_clk leaf and its scan-enable net), 17 data nets that the patch reads, 4 nets that gave a register
# input to the patch (two of them hold-buffer chains left without a load) and 1 scan link broken for LOCK.
# The bound is twice that. The new wiring reaches M1 to M7, so the layers from V7 up are held wire for wire.
[frozen]
start = "build/pimd/final/pimd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is a metal-only change of release 1.2 that routes on M1 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 106
