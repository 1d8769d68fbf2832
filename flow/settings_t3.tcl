# the derivative pimd_t3, TAPS 3 at 1228.8 MHz: the settings that differ from flow/settings.tcl

# floorplan
# Outline derived from the routed used area of the first full pass (run l60, 25,131 um2 of cells, taps
# and macros) at 56.25%: 44,677 um2, at 1.4:1 178.6 um high. Heights from 172.8 to 179.8 um leave one
# supply more than 8.1 um from an edge on M8 (pitch 10.8 um), so the core takes 666 rows, the nearest
# height above that gap, and the width for the same area: 4,600 sites.
set core_size        {248.400 179.820}
# the injector's band grows with its cells, 2,365.6 against the grade's 1,871.1 um2, on a core 1.058 times
# as wide: 27.12 x 1.264 / 1.058
set north_band_min   32.40

# power grid
# M8 and M9 centre their straps on the core, VSS first and VDD last: (179.82 - 33 x 5.4) / 2 and
# (248.4 - 45 x 5.4) / 2
set mesh_offset_y    0.81
set mesh_offset_x    2.7

# placement
# The injector's region holds it together at global placement. Its box ends under the register block's
# pins, since the register block reads both coefficient banks and the stream leaves east, and is 70% full.
set injector_region  {0.67 0.70}

# clock tree
# core_clk: 8 ps later than release 1.4's hold of its latest register after the root buffers, within its
# 350 ps of insertion. At 327 ps the divided trees came out 77 ps later on average, and a reset pair of the
# clock unit, core_clk to solve_clk, reached 82.0 ps against 80 (run l66).
set core_arrival_max     335.0
set core_arrival_floor   331.0
