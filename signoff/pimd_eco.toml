# release 1.1: the OUT_SAT change as an ECO on the routed database of release 1.0
include = "signoff/pimd.limits.toml"
design = "build/pimd_eco/src/design.json"
patience = 3

# aclk rises on core_clk rising edges, so the bridge between them is timed as one domain
related_clocks = [["core_clk", "aclk"]]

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

# every released cell keeps its place; the removed ones are the gates of the replaced cones that drive
# nothing once the changed registers read the new ones (build/pimd_eco/patch/patch.json)
[frozen]
start = "build/pimd/final/pimd.def"
keep = ["pins", "pin_order", "outline", "ports", "placement"]
except = [
    "_091760_", "_091759_", "_091758_", "hold10582", "_090239_", "hold11691", "hold11727", "hold10186",
    "_090238_", "_090237_", "rebuffer4885", "rebuffer4886", "hold11646", "hold10578", "_090373_",
    "hold11732", "hold10191", "_090236_", "_090235_", "rebuffer4884", "rebuffer4883", "hold10583",
    "_090234_", "hold11692", "hold11623", "hold10575", "_082128_", "hold10570", "hold11612",
    "_090233_", "hold11719", "hold10591", "_090635_", "_090634_", "hold11726", "hold10593", "_082266_",
    "hold11701", "_093308_", "_093307_", "hold11615", "hold10573", "_090376_", "hold11601",
    "hold11600", "hold10568", "_082269_", "hold11616", "hold10574", "_090240_", "hold10569",
    "_082121_", "hold11604", "hold11724", "hold10592", "_082268_", "_082267_", "hold10193", "_090375_",
    "_090374_", "rebuffer4889", "rebuffer4888", "hold11663", "hold10581", "_090232_", "_081741_",
    "hold11688", "hold10176", "_081740_", "_081739_"
]
reason = "gates of the cones that the ECO replaces, left without loads and removed"

# set from the patch's size before its first sign-off run: 206 gates of the copied cones, 7 inverters and
# 41 new registers, 254 cells (build/pimd_eco/patch/patch.json)
[[goal]]
figure = "cells_added"
max = 508

[[goal]]
figure = "cells_removed"
max = 508

[[goal]]
figure = "nets_rerouted"
max = 508
