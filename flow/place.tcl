source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_timing
set_routing_layers -signal [join $signal_layers -]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints but still needs its tree
repair_design -case_ports

# setup repair before legalisation, judged on placement wires
estimate_parasitics -placement
repair_timing -setup

connect_supplies
detailed_placement
check_placement
estimate_parasitics -placement

file mkdir $out_dir/place
set scan_tree [[[ord::get_db_block] findNet scan_en] getITermCount]
puts "scan_en drives $scan_tree pins"
report_design_area
report_design_area > $out_dir/place/area.rpt
report_checks -path_delay max -format slack_only > $out_dir/place/setup_groups.rpt
report_tns >> $out_dir/place/setup_groups.rpt
report_wns >> $out_dir/place/setup_groups.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > $out_dir/place/setup_paths.rpt

save_stage place
write_verilog $out_dir/place/pimd.v
