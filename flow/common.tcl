source [file join [file dirname [info script]] settings.tcl]

set out_dir  $::env(PIMD_OUT)
set netlist  $::env(PIMD_NETLIST)
set sdc_file $::env(PIMD_SDC)
set_thread_count $thread_count
# threads of this run, where the caller limits them
if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}

proc read_kit {} {
  global platform_dir vt_flavors lib_corner
  set lef $platform_dir/lef
  set lib $platform_dir/lib/NLDM
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef/fakeram_256x64.lef
  read_lef $lef/fakeregfile_128x64.lef

  set vt_names {L LVT R RVT SL SLVT}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib/asap7sc7p5t_${group}_${name}_${lib_corner}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $lib/asap7sc7p5t_SEQ_${name}_${lib_corner}_nldm_*.lib] 0]
  }
  read_liberty $lib/fakeram_256x64.lib
  read_liberty $lib/fakeregfile_128x64.lib
}

proc set_wires {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* CKINVDC*_SL}
}

proc open_stage {stage} {
  global out_dir
  read_kit
  read_db $out_dir/$stage/pimd.odb
  set_wires
  bar_cells
}

proc read_timing {} {
  global sdc_file
  read_sdc $sdc_file
}

# Ideal clocks before the tree: each synchronous clock at its estimated latency, and each crossing between
# two of them with the derate of both trees less the common root on top of the capture clock's own setup
# uncertainty, 3% of its period as in the constraints. These stay in the flow and never reach sign-off.
proc estimate_clock_latency {} {
  global estimated_latency estimated_derate estimated_common
  dict for {name latency} $estimated_latency {
    set_clock_latency $latency [get_clocks $name]
  }
  dict for {launch launch_latency} $estimated_latency {
    dict for {capture capture_latency} $estimated_latency {
      if {$launch eq $capture} continue
      set period [get_property [get_clocks $capture] period]
      set own [expr {round(0.03 * $period * 10.0) / 10.0}]
      set derate [expr {max(0.0, $estimated_derate * ($launch_latency + $capture_latency) - $estimated_common)}]
      set_clock_uncertainty -setup [expr {$own + $derate}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# worst setup slack of each ordered pair of the synchronous clocks, and within each
proc report_clock_pairs {file} {
  global estimated_latency
  set handle [open $file w]
  puts $handle [format "%-10s %-10s %10s  %s" launch capture slack_ps endpoint]
  foreach launch [dict keys $estimated_latency] {
    foreach capture [dict keys $estimated_latency] {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1]
      if {![llength $paths]} {
        puts $handle [format "%-10s %-10s %10s" $launch $capture none]
        continue
      }
      set path [lindex $paths 0]
      puts $handle [format "%-10s %-10s %10.1f  %s" $launch $capture [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $handle
}

# worst setup slack and failing endpoints of each unit, by the endpoint's unit and capture clock
proc report_unit_slack {file} {
  set worst [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 300] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(u_[a-z_]+)/} $endpoint -> unit]} { set unit port }
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set key [list $unit $clock]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
    if {$slack < 0} { dict incr failing $key }
  }
  set handle [open $file w]
  puts $handle [format "%-14s %-10s %9s %7s  %s" unit clock slack_ps failing "worst path"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack endpoint startpoint
    set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
    puts $handle [format "%-14s %-10s %9.1f %7d  %s -> %s" {*}$key $slack $count $startpoint $endpoint]
  }
  close $handle
}

# worst setup slack into each register group of a unit (a register's name without its bit and cell
# suffix), and over the stage that the settings name, from its registers to its registers
proc report_register_groups {file unit stage} {
  set worst [dict create]
  foreach path [find_timing_paths -to [get_cells $unit/*] -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 300] {
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub {(\[\d+\])?(\$[^/]*)?/[A-Z]+$} $endpoint {} group
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  set handle [open $file w]
  lassign $stage name from to
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $handle [format "stage %-30s %9.1f  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $handle [format "stage %-30s %9s" $name none]
  }
  foreach entry [lsort -real -index 1 [lmap {group value} $worst {list $group [lindex $value 0]}]] {
    lassign [dict get $worst [lindex $entry 0]] slack startpoint endpoint
    puts $handle [format "group %-30s %9.1f  %s -> %s" [lindex $entry 0] $slack $startpoint $endpoint]
  }
  close $handle
}

proc save_stage {stage} {
  global out_dir
  file mkdir $out_dir/$stage
  write_db $out_dir/$stage/pimd.odb
  write_def $out_dir/$stage/pimd.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins left unconnected"
  }
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# detailed routing with a keep-out on M5 along the pin edge of each macro
# Where an M5 track falls inside the macros' narrow M4 pins, the router drops vias right at the macro
# edge, beside the macros' M4 supply pins, and never clears the spacing markers there. A strip of M5
# obstruction along that edge leads the pins out on M4 first; it is removed after routing.
proc route_details {drc_file} {
  global pin_edge_layer pin_edge_keepout signal_layers
  set block [ord::get_db_block]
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

  detailed_route -output_drc $drc_file \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  if {$violations > 0} {
    error "detailed route left $violations violations, see $drc_file"
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
