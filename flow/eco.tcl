source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set start [clock seconds]
set shift_sdc $::env(PIMD_SHIFT_SDC)
open_timed_stage route
set block [ord::get_db_block]
# The functional constraints hold scan_en low, so scan shift is timed as a mode of its own for hold.
add_shift_mode
set eco_dir $out_dir/eco
file mkdir $eco_dir

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# slack table with the shift mode, and the pins over their limits
proc report_limits {stage} {
  global eco_dir
  set file $eco_dir/slack_$stage.rpt
  slack_table $file
  set_mode shift
  set line [format "%-10s %-6s %10s %10s" scan_clk shift [worst_slack_of scan_clk shift_fast max] \
    [worst_slack_of scan_clk shift_fast min]]
  set_mode func
  set report [open $file a]
  puts $report $line
  close $report
  puts $line
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 > $eco_dir/limits_$stage.rpt
  set count [llength [regexp -all -inline -line {\(VIOLATED\)$} [exec cat $eco_dir/limits_$stage.rpt]]]
  puts "eco $stage: $count pins over their slew, capacitance or fanout limits"
  return $count
}

read_extraction $eco_dir/pimd_before.spef
set violators_before [report_limits before]

# master, place and nets of each instance
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    set master [[$inst getMaster] getName]
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [cell_state]

# margins on extracted wires
# Slew is kept 10 % under the limit (288 ps of 320 at the slow corner), because the sign-off read up to
# 2 % more than this timer at the same pins and the rerouted nets differ a little from the estimates
# that the repair works with.
set eco_slew_margin 10
# A few ps of setup are kept in hand for the nets that are routed again.
set eco_setup_margin 5.0
# Hold is repaired to the route stage's margin, and the 0.4 ps by which this timer read more hold than the
# sign-off at the same end on extracted wires (run s53). Detailed routing takes ends that the route stage
# padded to 12 ps on global routes below it, and with 10 ps here they stayed there: release 1.4's sign-off
# read 10.3 ps on a scan link. At 2 ps more than the route stage the repair padded 1,745 ends (run l56).
set eco_hold_margin [expr {$route_hold_margin + 0.5}]

# pins that the sign-off found over their slew limit
# PIMD_ECO_TARGETS may name a file of lines from the sign-off's electrical report, each with entries such
# as "PIN 0.334 ns (at most 0.32)". Where the sign-off reads more slew at a pin than this timer does, the
# slew margin grows by that share, so that the next sign-off finds the pin under the limit with the
# margin in hand.
set slew_margin_used $eco_slew_margin
if {[info exists ::env(PIMD_ECO_TARGETS)] && $::env(PIMD_ECO_TARGETS) ne ""} {
  set handle [open $::env(PIMD_ECO_TARGETS)]
  set lines [split [read $handle] \n]
  close $handle
  set targets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set found [regexp -all -inline {(\S+) ([0-9.]+) ns \(at most [0-9.]+\)} $line]
    if {[llength $found] == 0} {
      error "no pin, slew and limit in the line: $line"
    }
    foreach {match name slew} $found {
      # the sign-off gives ns, the constraints ps
      set slew [expr {$slew * 1000.0}]
      if {![dict exists $targets $name] || [dict get $targets $name] < $slew} {
        dict set targets $name $slew
      }
    }
  }
  if {[dict size $targets] == 0} {
    error "no pins in $::env(PIMD_ECO_TARGETS)"
  }
  dict for {name signoff_slew} $targets {
    set cut [string last / $name]
    set iterm NULL
    if {$cut > 0} {
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      }
    }
    if {$iterm eq "NULL"} {
      error "no cell pin $name in the design"
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set needed [expr {100.0 * (1.0 - (1.0 - $eco_slew_margin / 100.0) * $slew / $signoff_slew)}]
    puts [format "eco target %s: %.1f ps here, %.1f ps at sign-off, slew margin %.1f %%" $name $slew \
      $signoff_slew $needed]
    set slew_margin_used [expr {max($slew_margin_used, $needed)}]
  }
  puts [format "eco: %d target pins, slew margin %.1f %%" [dict size $targets] $slew_margin_used]
}

# repair on extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin_used
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
# The hold repair also pads ends that meet the margin narrowly, so it runs only where an end misses it.
set worst_hold ""
foreach scene {slow fast shift_fast} {
  foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
}
if {$worst_hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  puts [format "eco: worst hold slack %.1f ps meets the margin in both modes, no hold repair" $worst_hold]
}
connect_supplies

# legalize new and resized cells, the rest stays put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changes against the routed database
set after [cell_state]
set added {}
set resized {}
set moved {}
set removed {}
set touched {}
dict for {name entry} $after {
  lassign $entry master x y orient pins
  if {![dict exists $before $name]} {
    lappend added [list $name $master]
    lappend touched {*}[dict values $pins]
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y old_orient old_pins
  if {$master ne $old_master} {
    lappend resized [list $name $old_master $master]
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [list $name [um [expr {$x - $old_x}]] [um [expr {$y - $old_y}]]]
  }
  if {$master ne $old_master || $x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
    continue
  }
  foreach {pin net} [concat $pins $old_pins] {
    if {![dict exists $pins $pin] || ![dict exists $old_pins $pin] \
        || [dict get $pins $pin] ne [dict get $old_pins $pin]} {
      lappend touched $net
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend removed [list $name [lindex $entry 0]]
    lappend touched {*}[dict values [lindex $entry 4]]
  }
}

# wires of every net whose pins changed or moved
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental

if {[llength $rerouted] == 0} {
  puts "eco: nothing to mend, the routed database is written unchanged"
} else {
  route_details $eco_dir/drc.rpt
  check_antennas -report_file $eco_dir/antenna_routed.rpt
}

save_stage eco

# timing on extracted wires, after the database is written
read_extraction $eco_dir/pimd.spef
set violators_after [report_limits after]

# list of changes
set report [open $eco_dir/changes.rpt w]
foreach entry $added {
  puts $report "added    [join $entry]"
}
foreach entry $resized {
  puts $report "resized  [join $entry]"
}
foreach entry $moved {
  lassign $entry name dx dy
  puts $report [format "moved    %s %.3f %.3f" $name $dx $dy]
}
foreach entry $removed {
  puts $report "removed  [join $entry]"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" [llength $added] \
  [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
puts [format "eco: %d pins over their limits before, %d after, %d s" $violators_before $violators_after \
  [expr {[clock seconds] - $start}]]
