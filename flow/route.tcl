source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set shift_sdc $::env(PIMD_SHIFT_SDC)
open_timed_stage cts
set block [ord::get_db_block]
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
# only the cells of failing paths, as at the tree
repair_timing -setup -setup_margin $route_setup_margin -few_cells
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

route_details $out_dir/route/drc.rpt
check_antennas -report_file $out_dir/route/antenna_routed.rpt

save_stage route

# timing on extracted wires, after the database is written
read_extraction $out_dir/route/pimd.spef
slack_table $out_dir/route/slack.rpt
report_clock_pairs $out_dir/route/clock_pairs.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route/limits.rpt
