# design and kit
set design_top   pimd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors   {L R SL}
set lib_corner   SS
set thread_count 8

set signal_layers {M2 M7}
set power_layers  {M8 M9}

# floorplan
# outline for 56.25% of the grade's routed used area (doc/plan.rst, Outline)
set core_size        {234.738 167.400}
set util_target      0.56
set scan_growth      1.12
set repair_growth    1.16
set core_margin      2.16
# macros on the site and track grid in x, on rows and M4 tracks in y
set macro_x_grid     0.432
set macro_y_grid     2.16
set macro_halo       1.08
set channel_width    12.0
set coef_gap_width   20.0
set band_spacing     4.32
# the injector's band keeps release 1.2's height
set north_band_min   27.12
set north_units      {u_injector u_regs u_seq u_clkrst}
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set pin_hor_layer    M4
set pin_ver_layer    M5
set pin_table        signoff/pins_release20.tsv

# power grid
set rail_width       0.018
set m5_width         0.216
set m5_pitch         5.4
set m6_width         0.288
set m6_pitch         10.8
set m7_width         0.544
set m7_pitch         21.6
set mesh_width       1.6
set mesh_pitch       10.8
# each mesh layer's offset from its own core dimension (doc/plan.rst, Power grid)
set mesh_offset_x    1.0
set mesh_offset_y    2.7
set macro_m5_width   0.12
set macro_m5_pitch   4.32
set rf_m5_pitch      2.16
set rf_m6_pitch      5.4
set rf_m7_pitch      4.32
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114

# scan
set scan_chains      16
set scan_end_clock   core_clk
set stitch_density   0.62
set scan_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell      DLLx1

# placement
set place_density    0.70
set place_seed       1
# placement region of the injector, none at the grade: the east end of its box as a share of the core
# width, and the fill of the box
set injector_region  {}
# the injector's sum of products, reported at placement before and after its repair
set injector_sum_stage {sum u_injector/product_9* u_injector/corr_*_10*}
# pre-tree clock latencies at SS from release 1.4's trees, in ps, so that placement and its repair see what
# a crossing among the synchronous clocks pays once the trees are built: the trees' difference, and the
# derate on both trees less their common root (the plan, section "Release 2.0: a speed grade at 1474.56 MHz")
set estimated_latency {core_clk 320 aclk 315 train_clk 385 solve_clk 375}
set estimated_derate 0.05
set estimated_common 6.0

# spare cells for a metal-only change, about 0.5% of the cells, in groups spread over the core
set spare_groups     30
set spare_cells      {SDFHx1 SDFHx1 INVx2 BUFx4f NAND2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 XOR2x2}
set spare_tie        TIELOx1

# clock tree
set corner_libs          {slow SS fast FF}
set clock_layers         {M4 M7}
set clock_wire_layer     M5
set divider_flop         SDFHx2_ASAP7_75t_L
set divider_inverter     INVx3_ASAP7_75t_L
set clock_mux            AO22x2_ASAP7_75t_L
set clock_gate           ICGx4_ASAP7_75t_L
set clock_gate_sinks     250
set divided_root_share   {train 0.3 solve 0.0}
set clock_tap_buffer     BUFx12_ASAP7_75t_L
set data_split_buffer    BUFx2_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew       40
set clock_max_slew       50
set clock_pad_buffer     BUFx4_ASAP7_75t_L
set pad_cells            {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# core_clk: latest register after the root buffers, and the floor for each leaf (slow corner, placement wires).
# At the grade the divided trees came out 95 to 105 ps later than core_clk's at 327 ps (run l58, gap 90.3 ps
# against 80), so core_clk is held 20 ps later, within its 350 ps of insertion.
set core_arrival_max     347.0
set core_arrival_floor   343.0
set sram_clock_buffer    BUFx12_ASAP7_75t_L
set cts_setup_margin     0.0
set cts_hold_margin      10.0
set scan_hold_margin     30.0
# percent of the slew limits kept in hand after hold repair, for routed scan enables
set slew_margin          20

# routing
set route_adjustment     0.25
set route_setup_margin   0.0
# hold margin of both modes; at 30 ps three quarters of the hold buffers sat on scan links (run r10)
set route_hold_margin    12.0
set antenna_margin       10
set pin_edge_layer       M5
set pin_edge_keepout     0.3

# eco
# farthest that a spare may stand from the middle of the pins that it joins, in um; a wire of 48 um
# costs the weakest spare output 15% of the core_clk cycle at the slow corner (eco/README.rst)
set eco_spare_reach      48.0
# a path that misses the route stage's margins before the change may lose this many ps to a spare
set eco_spare_tolerance  2.0

# fill and GDS
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty      {fake.*}

# the configuration's own settings (configs/*.mk), which replace the grade's above, and any trial's after them
if {[info exists ::env(PIMD_SETTINGS)]} {
  foreach overlay $::env(PIMD_SETTINGS) {
    source $overlay
  }
}
if {[info exists ::env(PIMD_PINS)] && $::env(PIMD_PINS) ne ""} {
  set pin_table $::env(PIMD_PINS)
}
