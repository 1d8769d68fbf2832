source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_timing
set_routing_layers -signal [join $signal_layers -]

global_placement -timing_driven -density $place_density

# spare cells
# Groups of gates and flops on a grid over the core, clear of the macros, with every input on a tie
# cell of the group. The gates and ties are kept from repair; the flops stay free, since the tree
# builder stops on a fixed flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu 4.0]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set sites {}
set columns 12
set rows 10
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx] - [dbu 6.0]) * ($column + 0.5) / $columns)}]
    set y [expr {[$core yMin] + round([$core dy] * ($row + 0.5) / $rows)}]
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    if {$free} {
      lappend sites [list $x $y]
    }
  }
}
if {[llength $sites] < $spare_groups} {
  error "[llength $sites] free places for $spare_groups spare groups"
}
set spares 0
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $sites [expr {$group * [llength $sites] / $spare_groups}]] x y
  set name [format spare_%02d $group]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_R] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set offset [dbu 0.54]
  set index 0
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] ${name}_[incr index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
    incr spares
  }
  $tie_net setDoNotTouch 1
}
puts "spares: $spares cells in $spare_groups groups"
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
