# the derivative pimd_t3, TAPS 3 at 1228.8 MHz: the settings that differ from flow/settings.tcl

# floorplan: a first outline from the plan's estimate of 25,500 um2 used at 56.25% and 1.4:1 (the plan,
# section "Release 3.0: the three-tap derivative at 1228.8 MHz"), until it is derived from the
# derivative's own placement
set core_size        {252.072 180.090}

# core_clk: release 1.4's hold of its latest register after the root buffers
set core_arrival_max     327.0
set core_arrival_floor   323.0
