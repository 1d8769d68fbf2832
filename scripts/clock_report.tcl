source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "route"}]
set clocks {core_clk train_clk solve_clk aclk orx_clk}
set paired {core_clk train_clk solve_clk aclk}
set insertion_limits {core_clk 350 aclk 350 train_clk 420 solve_clk 420}
set skew_limit 80.0
set pair_limit 80.0
set corners {slow SS fast FF}

proc env_number {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [expr {double($::env($name))}]
  }
  return $default
}

# one corner: print the figures
proc measure_corner {corner} {
  global stage clocks paired platform_dir lib_corner corners out_dir sdc_file clock_wire_layer

  set lib_corner [dict get $corners $corner]
  read_kit
  read_db $out_dir/$stage/pimd.odb
  set_wires
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Routed wires are extracted and read back from SPEF, as the sign-off timing reads them: the
  # extraction's own annotation gives clock arrivals a third lower. Placed wires are estimated.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $out_dir/$stage/clock_report_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }

  # sinks: register and macro clock pins, without the dividers, the clock gates and the spares
  set dividers {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
        lappend dividers [get_full_name $pin]
      }
    }
  }
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet */u_macro] \
    -filter "is_clock == 1"]]
  set arrival [dict create]
  set clock_of [dict create]
  set unclocked 0
  foreach pin $pins {
    if {[get_full_name $pin] in $dividers} continue
    if {[string match spare_* [get_full_name $pin]]} continue
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    # a divided clock wins over its master, which some timers also carry through the mux
    set found 0
    foreach clock {train_clk solve_clk aclk orx_clk core_clk} {
      set at [string first "($clock ^) r " $text]
      if {$at < 0} continue
      set rest [string range $text [expr {$at + [string length "($clock ^) r "]}] end]
      if {[scan $rest %f:%f early late] == 2} {
        set name [get_full_name $pin]
        dict set arrival $name [expr {($early + $late) / 2.0}]
        dict set clock_of $name $clock
        set found 1
        break
      }
    }
    if {!$found} {
      incr unclocked
      puts "NOTE $corner no clock at [get_full_name $pin]"
    }
  }
  puts "FIGURE $corner.unclocked_sinks $unclocked"

  foreach clock $clocks {
    set times {}
    dict for {name clock_name} $clock_of {
      if {$clock_name eq $clock} {
        lappend times [dict get $arrival $name]
      }
    }
    if {[llength $times] == 0} continue
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "FIGURE %s.%s.sinks %d" $corner $clock [llength $times]]
    puts [format "FIGURE %s.%s.insertion_min_ps %.1f" $corner $clock [lindex $times 0]]
    puts [format "FIGURE %s.%s.insertion_mean_ps %.1f" $corner $clock $mean]
    puts [format "FIGURE %s.%s.insertion_max_ps %.1f" $corner $clock [lindex $times end]]
    puts [format "FIGURE %s.%s.skew_ps %.1f" $corner $clock [expr {[lindex $times end] - [lindex $times 0]}]]
  }

  # gated branches: the sinks below each clock gate, through the tree's buffers and inverters
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set times {}
    set clock ""
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              lappend queue [$out getNet]
            }
          }
          continue
        }
        set name [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[dict exists $arrival $name]} {
          lappend times [dict get $arrival $name]
          set clock [dict get $clock_of $name]
        }
      }
    }
    regsub {/u_icg$} [string map {\\ ""} [$inst getName]] "" gate
    if {[llength $times] == 0} {
      puts "FIGURE $corner.gate.$gate.sinks 0"
      continue
    }
    set times [lsort -real $times]
    puts [format "FIGURE %s.gate.%s.sinks %d" $corner $gate [llength $times]]
    puts [format "FIGURE %s.gate.%s.insertion_min_ps %.1f" $corner $gate [lindex $times 0]]
    puts [format "FIGURE %s.gate.%s.insertion_max_ps %.1f" $corner $gate [lindex $times end]]
    puts "NOTE $corner gate $gate on $clock"
  }
  puts "FIGURE $corner.gates $gates"

  # register pairs between clocks: the endpoints of every path from one clock to the other, and each
  # startpoint of the launching clock in their fan-in
  foreach from $paired {
    foreach to $paired {
      if {$from eq $to} continue
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      set worst -1.0
      set worst_pair ""
      set pairs 0
      foreach path_end $ends {
        set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
        if {![dict exists $arrival $capture]} continue
        foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
          set launch [get_full_name $start]
          if {![dict exists $clock_of $launch] || [dict get $clock_of $launch] ne $from} continue
          set gap [expr {abs([dict get $arrival $launch] - [dict get $arrival $capture])}]
          incr pairs
          if {$gap > $worst} {
            set worst $gap
            set worst_pair "$launch $capture"
          }
        }
      }
      if {$pairs == 0} continue
      puts [format "FIGURE %s.%s-%s.pairs %d" $corner $from $to $pairs]
      puts [format "FIGURE %s.%s-%s.arrival_gap_ps %.1f" $corner $from $to $worst]
      puts "NOTE $corner $from-$to worst pair $worst_pair"
    }
  }
}

if {[info exists ::env(CLOCK_CORNER)]} {
  measure_corner $::env(CLOCK_CORNER)
  exit 0
}

# each corner in a session of its own, then the verdict
# CLOCK_SKEW_LIMIT, CLOCK_PAIR_LIMIT and CLOCK_INSERTION_SCALE tighten the limits, to see the check fail.
set skew_limit [env_number CLOCK_SKEW_LIMIT $skew_limit]
set pair_limit [env_number CLOCK_PAIR_LIMIT $pair_limit]
set scale [env_number CLOCK_INSERTION_SCALE 1.0]
set figures [dict create]
set failed 0
foreach corner [dict keys $corners] {
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec [info nameofexecutable] -exit [info script] 2>@1} output]} {
    puts "ERROR $corner session failed: [lindex [split $output \n] end]"
    set failed 1
  }
  foreach line [split $output \n] {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
      dict set figures $name $value
      puts $line
    } elseif {[string match "NOTE *" $line]} {
      puts $line
    }
  }
}
unset ::env(CLOCK_CORNER)

proc check {name limit} {
  global figures failed
  if {![dict exists $figures $name]} {
    puts "MISSING $name"
    set failed 1
  } elseif {[dict get $figures $name] > $limit} {
    puts [format "MISS %s %.1f over %.1f" $name [dict get $figures $name] $limit]
    set failed 1
  }
}

foreach corner [dict keys $corners] {
  check $corner.unclocked_sinks 0
  # every clock gate drives registers, within its clock's insertion limit
  dict for {name value} $figures {
    if {[regexp "^$corner\\.gate\\.(.+)\\.sinks\$" $name -> gate] && $value == 0} {
      puts "MISS $name: a clock gate with no registers"
      set failed 1
    }
  }
  foreach clock $clocks {
    check $corner.$clock.skew_ps $skew_limit
  }
  dict for {clock limit} $insertion_limits {
    check $corner.$clock.insertion_max_ps [expr {$limit * $scale}]
  }
  # the crossings that the design has; solve_clk sends nothing to train_clk
  foreach pair {core_clk-train_clk train_clk-core_clk core_clk-solve_clk solve_clk-core_clk
      train_clk-solve_clk core_clk-aclk aclk-core_clk} {
    check $corner.$pair.arrival_gap_ps $pair_limit
  }
}
puts [expr {$failed ? "CLOCKS FAIL" : "CLOCKS PASS"}]
exit $failed
