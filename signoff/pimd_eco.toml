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
