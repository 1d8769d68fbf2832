source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
# the first and last M8 and M9 straps of each net lie within 8.1 um of the core edges
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck's V6 and V8 spacing rules are wider than the default via arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# M5 straps across the capture macros' M4 supply pins
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid rams -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# register files: their whole current enters near the middle of the macro, so each one gets its own
# M5, M6 and M7 straps up to the M8 mesh
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid register_files -layer M5 -width $m5_width -pitch $rf_m5_pitch -offset [expr {$rf_m5_pitch / 4}]
add_pdn_stripe -grid register_files -layer M6 -width $m6_width -pitch $rf_m6_pitch -offset [expr {$rf_m6_pitch / 4}]
add_pdn_stripe -grid register_files -layer M7 -width $m7_width -pitch $rf_m7_pitch -offset [expr {$rf_m7_pitch / 4}]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
