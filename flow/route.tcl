source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners
set shift_sdc $::env(PIMD_SHIFT_SDC)
read_db $out_dir/cts/pimd.odb
set block [ord::get_db_block]
set_wires
bar_cells
set ::clock_tree_built 1
set_mode func
read_timing
set_propagated_clock [all_clocks]
file mkdir $out_dir/route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# global route
# Without -allow_congestion a route that keeps any overflow ends the run here.
global_route -congestion_report_file $out_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
slack_table $out_dir/route/slack_global.rpt

# repair on global route wires
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
# The functional constraints hold scan_en low, so scan shift is timed as a mode of its own for hold.
add_shift_mode
repair_timing -hold -hold_margin $route_hold_margin
# hold buffers on the scan_en tree can leave slow edges at the scan enables
# Under the case analysis of scan_en its tree gets no wire estimates, and repair_design sees no slew on
# it, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
connect_supplies
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
slack_table $out_dir/route/slack_repaired.rpt

# antennas
# The platform's technology LEF has no antenna rules, so this finds nothing on ASAP7.
set antennas [check_antennas -report_file $out_dir/route/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
  check_placement
}

# keep-out on M5 along the pin edge of each macro
# Where an M5 track falls inside the macros' narrow M4 pins, the router drops vias right at the macro
# edge, beside the macros' M4 supply pins, and never clears the spacing markers there. A strip of M5
# obstruction along that edge leads the pins out on M4 first; it is removed after routing.
set keepouts {}
set keepout_layer [[[ord::get_db] getTech] findLayer $pin_edge_layer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set x [lindex [$iterm getAvgXY] 1]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr left
    } else {
      incr right
    }
  }
  if {$left >= $right} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + [dbu $pin_edge_keepout]}]
  } else {
    set x0 [expr {[$box xMax] - [dbu $pin_edge_keepout]}]
    set x1 [$box xMax]
  }
  lappend keepouts [odb::dbObstruction_create $block $keepout_layer $x0 [$box yMin] $x1 [$box yMax]]
}

detailed_route -output_drc $out_dir/route/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  error "detailed route left $violations violations, see $out_dir/route/drc.rpt"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_antennas -report_file $out_dir/route/antenna_routed.rpt

save_stage route

# timing on extracted wires, after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route/pimd.spef
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out_dir/route/pimd.spef
}
slack_table $out_dir/route/slack.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route/limits.rpt
