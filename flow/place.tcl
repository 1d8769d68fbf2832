source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_timing
estimate_clock_latency
set_routing_layers -signal [join $signal_layers -]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The injector's region shapes global placement alone. Legalisation takes a region for a fence and would
# push every buffer, spare and cell of another unit that lies among the injector's cells out of its box.
foreach region [[ord::get_db_block] getRegions] {
  puts "placement: region [$region getName] removed after global placement"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# spare cells
# Groups of gates and flops where the logic lies: the placed cells, summed in 2 um bins, are split into
# as many clusters as groups (k-means, seeded at equal shares of the cells along a serpentine of the bins),
# and each group goes to the cell nearest its cluster's centre. Every input is on a tie cell of the group.
# The gates and ties are kept from repair; the flops stay free, since the tree builder stops on a fixed flop.
set block [ord::get_db_block]
set bin [dbu 2.0]
set weight [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend logic [list $x $y]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr weight $key
}
set bins {}
dict for {key count} $weight {
  lassign $key column row
  set order [expr {$row % 2 == 0 ? $column : -$column}]
  lappend bins [list $row $order [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $count]
}
set bins [lsort -integer -index 1 $bins]
set bins [lsort -integer -index 0 $bins]
set total [llength $logic]
set centres {}
set running 0
set next 0
foreach entry $bins {
  lassign $entry row order x y count
  incr running $count
  while {$next < $spare_groups && $running >= ($next + 0.5) * $total / $spare_groups} {
    lappend centres [list $x $y]
    incr next
  }
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $spare_groups {0.0 0.0 0}]
  foreach entry $bins {
    lassign $entry row order x y count
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $sums $best] sum_x sum_y sum_count
    lset sums $best [list [expr {$sum_x + $x * $count}] [expr {$sum_y + $y * $count}] [expr {$sum_count + $count}]]
  }
  set centres {}
  foreach sum $sums {
    lassign $sum sum_x sum_y sum_count
    lappend centres [list [expr {$sum_x / max($sum_count, 1)}] [expr {$sum_y / max($sum_count, 1)}]]
  }
}
set sites {}
foreach centre $centres {
  lassign $centre centre_x centre_y
  set best {}
  set best_distance Inf
  foreach place $logic {
    set distance [expr {hypot([lindex $place 0] - $centre_x, [lindex $place 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend sites $best
}
set spares 0
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $sites $group] x y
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

# the unit of the register nearest each group
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
    lappend registers [list {*}[$inst getLocation] $unit]
  }
}
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $sites $group] x y
  set nearest {}
  set best_distance Inf
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
    if {$distance < $best_distance} {
      set nearest [lindex $register 2]
      set best_distance $distance
    }
  }
  puts [format "spares: group %02d at %.2f %.2f um, nearest register in %s" $group [um $x] [um $y] $nearest]
}
estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints but still needs its tree
repair_design -case_ports

# setup repair before legalisation, judged on placement wires
estimate_parasitics -placement
file mkdir $out_dir/place
report_clock_pairs $out_dir/place/clock_pairs_before_repair.rpt
report_unit_slack $out_dir/place/unit_slack_before_repair.rpt
report_register_groups $out_dir/place/injector_before_repair.rpt u_injector $injector_sum_stage
# only the cells of failing paths, as at the tree and on global routes
repair_timing -setup -few_cells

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
report_clock_pairs $out_dir/place/clock_pairs.rpt
report_unit_slack $out_dir/place/unit_slack.rpt
report_register_groups $out_dir/place/injector.rpt u_injector $injector_sum_stage

save_stage place
write_verilog $out_dir/place/pimd.v
