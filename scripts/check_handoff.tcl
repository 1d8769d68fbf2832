source [file join [file dirname [info script]] check_setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Model against flat timing, in ps. Both time the same port paths with the same tables, so an input port
# agrees to interpolation. The flat run credits clock reconvergence between a launching register and
# the reference register of an output delay, which a model can't hold. An output port may read worse in
# the model by up to the late-early spread of its reference register's clock arrival, and never better.
set interpolation_ps 2.0

set handoff_dir [required_env HANDOFF_DIR]
set handoff_cell [required_env HANDOFF_CELL]
set view $handoff_dir/$handoff_cell
set check_dir $handoff_dir/check
file mkdir $check_dir
set step [required_env HANDOFF_CHECK]

proc read_file {path} {
  if {![file readable $path]} {
    error "no file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# the names that a view gives its design, one for each line that matches; reading stops at a line that
# matches the stop pattern
proc view_names {path pattern {stop ""}} {
  if {![file readable $path]} {
    error "no file $path"
  }
  set handle [open $path]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp $pattern $line -> name]} {
      lappend names $name
    } elseif {$stop ne "" && [regexp $stop $line]} {
      break
    }
  }
  close $handle
  return $names
}

# failures unless there is a name and every name is the hand-off cell
proc name_failures {what names} {
  global handoff_cell
  if {![llength $names]} {
    return [list "$what names no design"]
  }
  set failures {}
  foreach name [lsort -unique $names] {
    if {$name ne $handoff_cell} {
      lappend failures "$what names $name, expected $handoff_cell"
    }
  }
  return $failures
}

# ports of the netlist, bit by bit, with their directions
proc netlist_ports {path} {
  set handle [open $path]
  set ports [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|assign)\s} $line] || ([regexp {^\s*\w+\s+\S+\s*\(} $line] && ![string match module* $line])} {
      break
    }
  }
  close $handle
  if {[dict size $ports] == 0} {
    error "no ports in $path"
  }
  return $ports
}

# [[timing.port]] entries of the limits that name the mode
proc port_groups {path mode} {
  set groups {}
  set inside 0
  set entry {}
  foreach line [concat [split [read_file $path] \n] {{[end]}}] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string match {\[*} $line]} {
      if {$inside && [dict exists $entry name] && [dict exists $entry modes] && $mode in [dict get $entry modes]} {
        lappend groups [dict get $entry name]
      }
      set inside [expr {$line eq {[[timing.port]]}}]
      set entry {}
      continue
    }
    if {!$inside} continue
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "unread line in $path: $line"
    }
    if {$key eq "name" && [regexp {^"([^"]*)"$} $value -> name]} {
      dict set entry name $name
    } elseif {$key eq "modes" && [regexp {^\[(.*)\]$} $value -> list]} {
      dict set entry modes [lmap word [split $list ,] { string trim $word { "} }]
    }
  }
  if {![llength $groups]} {
    error "no port budgets for mode $mode in $path"
  }
  return $groups
}

# {group direction} -> data ports, each in the first group that matches, the rest under "other"
# A clock port's slack is that of the block's own registers, so clock ports stay out.
proc group_ports {groups ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found [dict create]
  dict for {port direction} $ports {
    if {$direction eq "inout" || $port in $clock_ports} continue
    set group other
    foreach pattern $groups {
      if {[string match $pattern $port]} {
        set group $pattern
        break
      }
    }
    dict lappend found [list $group $direction] $port
  }
  return $found
}

# worst setup and hold slack of each group, and how many of its ports are timed
proc group_slacks {grouped} {
  set rows {}
  dict for {key names} $grouped {
    foreach {check side} {setup max hold min} {
      set worst ""
      set timed 0
      foreach name $names {
        set slack [get_property [get_ports $name] slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        incr timed
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend rows [list {*}$key $check $timed [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
    }
  }
  return $rows
}

switch $step {
  lef {
    run_check HANDOFF_LEF {
      set lef_path $view.lef
      set def_path [required_file HANDOFF_DEF]
      set failures {}

      # cell name, before anything else
      set names [view_names $lef_path {^MACRO\s+(\S+)}]
      figure lef_macro [join $names ,]
      lappend failures {*}[name_failures "MACRO of $lef_path" $names]
      set names [view_names $lef_path {^\s+FOREIGN\s+(\S+)}]
      if {[llength $names]} {
        lappend failures {*}[name_failures "FOREIGN of $lef_path" $names]
      }
      set names [view_names $lef_path {^END\s+((?!(LIBRARY|UNITS|PROPERTYDEFINITIONS)\M)\S+)}]
      lappend failures {*}[name_failures "END of the macro in $lef_path" $names]
      if {[llength $failures]} {
        verdict HANDOFF_LEF $failures
      }

      read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
      read_lef $lef_path
      set master [[ord::get_db] findMaster $handoff_cell]
      if {$master eq "NULL"} {
        error "$lef_path holds no macro $handoff_cell"
      }
      set tech [[ord::get_db] getTech]
      set dbu [$tech getDbUnitsPerMicron]

      # die and supply straps of the routed design
      set handle [open $def_path]
      set die {}
      set def_straps [dict create]
      set pin ""
      set shapes {}
      set def_dbu ""
      while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
          set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*- (VDD|VSS) } $line -> pin]} {
          set shapes {}
        } elseif {$pin ne "" && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
          lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {$pin ne "" && [regexp {FIXED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
          if {$orient ne "N"} {
            error "supply pin $pin of $def_path has orientation $orient"
          }
          foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            dict lappend def_straps $pin [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
          }
          set pin ""
        } elseif {[string match "END PINS*" $line]} {
          break
        }
      }
      close $handle
      if {[llength $die] != 4 || $def_dbu eq ""} {
        error "no die area in $def_path"
      }
      set scale [expr {double($dbu) / $def_dbu}]
      lassign [lmap value $die { expr {round($value * $scale)} }] die_x0 die_y0 die_x1 die_y1

      set width [$master getWidth]
      set height [$master getHeight]
      figure lef_size_um "[expr {double($width) / $dbu}] x [expr {double($height) / $dbu}]"
      if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
        lappend failures "size [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, die of $def_path is\
          [expr {double($die_x1 - $die_x0) / $dbu}] x [expr {double($die_y1 - $die_y0) / $dbu}] um"
      }

      # obstructions
      set expected_obstructions {}
      for {set level 1} {$level <= [string range [lindex $signal_layers 1] 1 end]} {incr level} {
        lappend expected_obstructions M$level
      }
      set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
      figure lef_obstruction_layers [join $obstructions ,]
      if {[lsort $obstructions] ne [lsort $expected_obstructions]} {
        lappend failures "obstructions on [join $obstructions ,], expected [join $expected_obstructions ,]"
      }

      # pins against the netlist's ports
      set ports [netlist_ports $view.v]
      set io_types {input INPUT output OUTPUT inout INOUT}
      set seen {}
      set edge_layers [dict create $pin_hor_layer {x} $pin_ver_layer {y}]
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend seen $name
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {![llength $boxes]} {
          lappend failures "pin $name has no shape"
          continue
        }
        if {$name in {VDD VSS}} {
          set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
          if {[$mterm getSigType] ne $use} {
            lappend failures "pin $name is [$mterm getSigType], expected $use"
          }
          set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
          figure lef_${name}_layers [join $layers ,]
          if {$layers ne [lsort $power_layers]} {
            lappend failures "pin $name on [join $layers ,], expected [join $power_layers ,]"
          }
          set top_layer [lindex $power_layers end]
          set expected [lsort [lmap shape [dict get $def_straps $name] {
            lassign $shape layer x0 y0 x1 y1
            list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
          }]]
          set found [lsort [lmap box $boxes { expr {[lindex $box 0] eq $top_layer ? $box : [continue]} }]]
          figure lef_${name}_${top_layer}_straps [llength $found]
          if {$found ne $expected} {
            lappend failures "pin $name has [llength $found] shapes on $top_layer, the routed design [llength $expected] pins"
          }
          continue
        }
        if {![dict exists $ports $name]} {
          lappend failures "pin $name is no port of the netlist"
          continue
        }
        set direction [dict get $io_types [dict get $ports $name]]
        if {[$mterm getIoType] ne $direction} {
          lappend failures "pin $name is [$mterm getIoType], the netlist has $direction"
        }
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if {![dict exists $edge_layers $layer]} {
            lappend failures "pin $name on $layer, expected $pin_hor_layer or $pin_ver_layer"
          } elseif {[dict get $edge_layers $layer] eq "x" && $x0 != $die_x0 && $x1 != $die_x1} {
            lappend failures "pin $name on $layer is off the west and east edges"
          } elseif {[dict get $edge_layers $layer] eq "y" && $y0 != $die_y0 && $y1 != $die_y1} {
            lappend failures "pin $name on $layer is off the south and north edges"
          }
        }
      }
      figure lef_pins [llength $seen]
      foreach name [concat [dict keys $ports] VDD VSS] {
        if {$name ni $seen} {
          lappend failures "port $name has no pin"
        }
      }
    }
    verdict HANDOFF_LEF $failures
  }

  flat {
    run_check HANDOFF_FLAT {
      set mode [required_env HANDOFF_MODE]
      set corner [required_env HANDOFF_CORNER]
      set sdc_path $view.$mode.sdc
      set failures {}

      # The model check compares with the table that this check writes, so a failed run leaves none.
      file delete $check_dir/flat.$mode.$corner.txt

      # cell name, before anything else
      set names [view_names $view.v {^module\s+([^\s(]+)} {^\s*(input|output|inout|wire)\M}]
      figure netlist_module [join $names ,]
      lappend failures {*}[name_failures "module of $view.v" $names]
      set names [view_names $view.spef {^\*DESIGN\s+"([^"]*)"} {^\*(NAME_MAP|PORTS|D_NET)\M}]
      figure spef_design [join $names ,]
      lappend failures {*}[name_failures "*DESIGN of $view.spef" $names]
      set names [view_names $sdc_path {^current_design\s+(\S+)}]
      figure sdc_design [join $names ,]
      lappend failures {*}[name_failures "current_design of $sdc_path" $names]
      if {[llength $failures]} {
        verdict HANDOFF_FLAT $failures
      }

      keep_corner $corner
      read_corners
      read_verilog $view.v
      link_design $handoff_cell
      read_spef $view.spef

      # the written constraints without their driving cell, like the model
      set lines [split [string map {"\\\n" " "} [read_file $sdc_path]] \n]
      set flat_sdc $check_dir/flat.$mode.$corner.sdc
      write_file $flat_sdc [join [lmap line $lines { expr {[string match set_driving_cell* $line] ? [continue] : $line} }] \n]
      read_sdc $flat_sdc

      # The top keeps the clocks, loads, case analysis and plain derates of the constraints. The model's
      # checks hold the derates already, but its clock-to-output arcs don't, and a derate on delays
      # leaves checks alone. The top's port delays count from the clock port, so each delay on a
      # reference register gets that register's clock arrival: an input the arrival of its own side, an
      # output the other side's, as the flat timing takes them.
      set top {}
      set delays 0
      set spreads [dict create]
      foreach line $lines {
        if {[regexp {^create_clock .*\[get_ports } $line] || [regexp {^set_(load|case_analysis) .*\[get_ports } $line]} {
          lappend top $line
        } elseif {[regexp {^set_timing_derate [^\[]*$} $line]} {
          lappend top $line
        } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && ![get_property [get_clocks $clock] is_generated]} {
          lappend top $line
        } elseif {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock] && ![get_property [get_clocks $clock] is_generated]} {
          lappend top $line
        } elseif {[string match set_*put_delay* $line]} {
          if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? (\[get_ports \{[^\}]+\}\])$} \
              $line -> direction value clock side reference ports]} {
            error "unread port delay in $sdc_path: $line"
          }
          if {$reference ne ""} {
            set pin [get_pins $reference]
            if {[get_property $pin clocks] ne [get_clocks $clock]} {
              error "reference pin $reference is clocked by [get_property $pin clocks], not $clock"
            }
            set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
            regexp {\{(.*)\}} $ports -> port
            dict set spreads $port [expr {max($spread, [dict exists $spreads $port] ? [dict get $spreads $port] : 0)}]
            if {$direction eq "input"} {
              set value [expr {$value + [get_property $pin arrival_${side}_rise]}]
            } else {
              set other [expr {$side eq "max" ? "min" : "max"}]
              set value [expr {$value - [get_property $pin arrival_${other}_rise]}]
            }
          }
          lappend top [format "set_%s_delay %.3f -clock %s -%s -add_delay %s" $direction $value $clock $side $ports]
          incr delays
        }
      }
      write_file $check_dir/top.$mode.$corner.sdc [join $top \n]\n
      figure port_delays $delays

      set groups [group_ports [port_groups signoff/pimd.limits.toml $mode] [netlist_ports $view.v]]
      set rows {}
      foreach row [group_slacks $groups] {
        lassign $row group direction
        set spread 0.0
        foreach port [dict get $groups [list $group $direction]] {
          if {$direction eq "output" && [dict exists $spreads $port]} {
            set spread [expr {max($spread, [dict get $spreads $port])}]
          }
        }
        lappend rows [list {*}$row [format %.2f $spread]]
      }
      write_file $check_dir/flat.$mode.$corner.txt [join $rows \n]\n
      figure port_groups [llength $rows]
    }
    verdict HANDOFF_FLAT $failures
  }

  model {
    run_check HANDOFF_MODEL {
      set mode [required_env HANDOFF_MODE]
      set corner [required_env HANDOFF_CORNER]
      set model $view.$mode.$corner.lib
      set flat_rows [split [string trim [read_file $check_dir/flat.$mode.$corner.txt]] \n]
      set top_sdc $check_dir/top.$mode.$corner.sdc

      # the model alone in a top of the same ports
      set ports [netlist_ports $view.v]
      set directions [dict create]
      set bits [dict create]
      dict for {port direction} $ports {
        set name $port
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
          dict lappend bits $name $bit
        }
        dict set directions $name $direction
      }
      set declarations {}
      set connections {}
      dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
          set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
      }
      write_file $check_dir/top.$mode.$corner.v [join [list \
        "module handoff_top ([join [dict keys $directions] {, }]);" \
        {*}$declarations \
        "  $handoff_cell u_block (" \
        [join $connections ",\n"] \
        "  );" \
        "endmodule"] \n]\n
      if {![file readable $model]} {
        error "no file $model"
      }
      read_liberty $model
      set names [lmap lib_cell [get_lib_cells -quiet */*] { get_full_name $lib_cell }]
      figure model_cell [join $names ,]
      set expected ${handoff_cell}_${mode}_$corner/$handoff_cell
      if {$names ne [list $expected]} {
        verdict HANDOFF_MODEL [list "$model holds [join $names ,], expected $expected alone"]
      }
      read_verilog $check_dir/top.$mode.$corner.v
      link_design handoff_top
      read_sdc $top_sdc

      set rows [group_slacks [group_ports [port_groups signoff/pimd.limits.toml $mode] $ports]]
      set failures {}
      if {[llength $rows] != [llength $flat_rows]} {
        lappend failures "[llength $rows] port groups in the model, [llength $flat_rows] in flat timing"
      }
      puts [format "table: %-12s %-6s %-5s %8s %8s %10s %10s %8s %8s" group side check flat_n model_n flat_ps model_ps diff_ps spread_ps]
      foreach row $rows flat_row $flat_rows {
        lassign $row group direction check timed worst
        lassign $flat_row flat_group flat_direction flat_check flat_timed flat_worst spread
        if {[list $group $direction $check] ne [list $flat_group $flat_direction $flat_check]} {
          lappend failures "group $group $direction $check has no flat row"
          continue
        }
        set diff ""
        if {$worst ne "none" && $flat_worst ne "none"} {
          set diff [format %.2f [expr {$worst - $flat_worst}]]
        }
        puts [format "table: %-12s %-6s %-5s %8s %8s %10s %10s %8s %8s" $group $direction $check $flat_timed $timed $flat_worst $worst $diff $spread]
        if {$timed != $flat_timed} {
          lappend failures "$group $direction $check: $timed ports timed in the model, $flat_timed flat"
        } elseif {$diff ne "" && ($diff > $interpolation_ps || $diff < -($interpolation_ps + $spread))} {
          lappend failures "$group $direction $check: model $worst ps, flat $flat_worst ps, allowed\
            [format %.2f [expr {-($interpolation_ps + $spread)}]] to +$interpolation_ps ps"
        }
      }
      puts "note: model minus flat must lie within -(spread + $interpolation_ps) and +$interpolation_ps ps; spread is 0 at inputs"
    }
    verdict HANDOFF_MODEL $failures
  }

  default {
    puts "error: no step $step"
    puts "HANDOFF FAIL"
    exit 1
  }
}
