source [file join [file dirname [info script]] check_setup.tcl]
source [file join [file dirname [info script]] exceptions.tcl]

set mode [required_env CROSSING_MODE]
set corner [required_env CROSSING_CORNER]
set sdc_file [required_file CROSSING_SDC]
set layout [required_file CROSSING_ODB]
set table_file [required_env CROSSING_TABLE]
set threads [expr {[info exists ::env(CROSSING_THREADS)] ? $::env(CROSSING_THREADS) : 4}]
set_thread_count $threads

# register pairs for the hold paths, and the clock mux at the root of each tree but core_clk
set synchronous_pairs {
  {core_clk train_clk} {train_clk core_clk} {core_clk solve_clk} {solve_clk core_clk}
  {core_clk aclk} {aclk core_clk}
}
set tree_roots {
  train_clk u_clkrst/u_train_mux/u_mux/Y
  solve_clk u_clkrst/u_solve_mux/u_mux/Y
  aclk u_clkrst/u_aclk_mux/u_mux/Y
  orx_clk u_clkrst/u_orx_mux/u_mux/Y
}

proc single_line {text} {
  return [string map {\t " " \n " "} $text]
}

proc clock_names {} {
  return [lmap clock [all_clocks] {get_name $clock}]
}

proc exception_options {arguments} {
  set shown {}
  foreach word $arguments {
    if {[regexp {^-(setup|hold|rise|fall|start|end|ignore_clock_latency)$} $word]} {
      lappend shown $word
    } elseif {[string is double -strict $word]} {
      lappend shown $word
    }
  }
  return [join $shown " "]
}

# clock arrival at a register's clock pin, early or late, from the clock edge
proc clock_arrival {inst clock early_late} {
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
      break
    }
  }
  if {$clock_pin eq ""} {
    error "no clock pin on [get_full_name $inst]"
  }
  sta::with_output_to_variable text { report_arrival -digits 3 $clock_pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising [get_name $clock] arrival at [get_full_name $clock_pin]"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set value [expr {$early_late eq "early" ? $early : $late}]
  return [format %.1f [expr {$value - $edge}]]
}

proc tree_cells {root} {
  set cells {}
  foreach inst [get_fanout -from [get_pins $root] -flat -only_cells] {
    dict set cells [get_full_name $inst] 1
  }
  return $cells
}

# Registers of a functional clock domain, told by the clock mux at the root of its tree, with core_clk
# holding the rest. The shift clock reaches every register, and in the functional mode all_registers
# -clock core_clk also returns the registers of the divided clocks.
proc domain_registers {clock} {
  global tree_roots
  if {[dict exists $tree_roots $clock]} {
    set inside 1
    set cells [tree_cells [dict get $tree_roots $clock]]
  } else {
    set inside 0
    set cells {}
    foreach root [dict values $tree_roots] {
      set cells [dict merge $cells [tree_cells $root]]
    }
  }
  set registers {}
  foreach inst [all_registers -cells] {
    if {[dict exists $cells [get_full_name $inst]] == $inside} {
      lappend registers $inst
    }
  }
  return $registers
}

set records {}
proc record {args} {
  lappend ::records [join [lmap field $args {single_line $field}] \t]
}

if {[catch {
  record session $mode $corner $layout $sdc_file

  # corner libraries and the routed layout
  set lib_corner [dict get $corner_libs $corner]
  read_corner
  open_layout $layout
  set_wire_values

  # extracted wires, read back from SPEF as the sign-off timing reads them
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $table_file].spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  # constraints, with each exception kept as it is applied
  keep_exceptions
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    record clock [get_name $clock] [ps [$clock period]] [$clock is_generated]
  }

  # exceptions by line of the constraints
  set handle [open $sdc_file]
  set sdc_text [read $handle]
  close $handle
  set search_from 0
  foreach exception $exceptions {
    set command [dict get $exception command]
    set arguments [dict get $exception args]
    set text [dict get $exception text]
    set start [string first $text $sdc_text $search_from]
    if {$start < 0} {
      error "$command not found as written in $sdc_file: [single_line $text]"
    }
    set search_from [expr {$start + [string length $text]}]
    set line [expr {[regexp -all \n [string range $sdc_text 0 $start]] + 1}]
    set pairs [lmap pair [exception_pairs $command $arguments [clock_names]] {join $pair >}]
    record exception $line $command [exception_options $arguments] [join $pairs " "]
  }

  # worst slacks and endpoints of every clock pair
  foreach launch [clock_names] {
    foreach capture [clock_names] {
      set setup_ends [path_ends $launch $capture max]
      set hold_ends [path_ends $launch $capture min]
      if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} continue
      set bounded 0
      foreach end $setup_ends {
        if {[$end is_path_delay]} {
          incr bounded
        }
      }
      record pair $launch $capture [llength $setup_ends] [worst_slack $setup_ends] $bounded \
        [llength $hold_ends] [worst_slack $hold_ends]
    }
  }

  # worst hold path between the registers of each synchronous pair
  foreach pair $synchronous_pairs {
    lassign $pair launch capture
    set ends [find_timing_paths -from [domain_registers $launch] -to [domain_registers $capture] \
      -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      record hold $launch $capture none
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set launch_clock [get_property $worst startpoint_clock]
    set capture_clock [get_property $worst endpoint_clock]
    if {$mode eq "func" && ([get_name $launch_clock] ne $launch || [get_name $capture_clock] ne $capture)} {
      error "worst hold path from $launch to $capture registers is timed\
        [get_name $launch_clock] to [get_name $capture_clock]"
    }
    set start_cell [get_cells -of_objects [get_property $worst startpoint]]
    set end_pin [get_property $worst endpoint]
    record hold $launch $capture [get_full_name $start_cell] [get_full_name $end_pin] [ps [$worst slack]] \
      [clock_arrival $start_cell $launch_clock early] \
      [clock_arrival [get_cells -of_objects $end_pin] $capture_clock late]
  }
} message]} {
  puts "error: $message"
  exit 1
}

record end
set handle [open $table_file w]
puts $handle [join $records \n]
close $handle
puts "table: $table_file"
exit 0
