# the derivative pimd_t3, TAPS 3 at 1228.8 MHz: the settings that differ from flow/settings.tcl

# floorplan
# First outline from the synthesized netlist: 10,607.9 um2 of cells times 1.12 for scan and 1.16 for the
# tree and repair, 196.2 um2 of taps (6,727 in this core) and 12,359.4 um2 of macros make 26,337.4 um2,
# which at 56.25% and 1.4:1 is 46,822 um2 and 182.9 um high: 677 rows of 4,744 sites.
set core_size        {256.176 182.790}
# the injector's band grows with its cells, 2,365.6 against the grade's 1,871.1 um2, on a core 1.091 times
# as wide: 27.12 x 1.264 / 1.091
set north_band_min   31.42

# power grid
# M8 centres its straps on the core height, VSS first and VDD last: (182.79 - 33 x 5.4) / 2
set mesh_offset_y    2.295

# placement
# The injector's region holds it together at global placement. Its box ends under the register block's
# pins, since the register block reads both coefficient banks and the stream leaves east, and is 70% full.
set injector_region  {0.67 0.70}

# clock tree
# core_clk: release 1.4's hold of its latest register after the root buffers
set core_arrival_max     327.0
set core_arrival_floor   323.0
