set path_limit 1000000

# Each exception command is wrapped before the constraints are read, so that every exception is kept
# with its objects already found and with its text as written, which places it in the constraints.
proc keep_exceptions {} {
  set ::exceptions {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename ::sta::$command ::sta::${command}_kept
    catch {rename ::$command {}}
    proc ::$command {args} [format {
      lappend ::exceptions [dict create command %1$s args $args text [dict get [info frame -1] cmd]]
      uplevel 1 [list ::sta::%1$s_kept {*}$args]
    } $command]
  }
}

proc register_clocks {inst} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
    }
  }
  return $clocks
}

# Clocks behind the objects of -from or -to. An object whose clock can't be told counts as every clock
# in the list given, so that a wide exception is never reported narrower than it is.
proc object_clocks {objects everything} {
  set clocks {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        set found [list [get_name $object]]
      }
      Instance {
        set found [register_clocks $object]
      }
      Pin {
        set found [register_clocks [get_cells -of_objects $object]]
      }
      default {
        set found {}
      }
    }
    if {[llength $found] == 0} {
      return $everything
    }
    lappend clocks {*}$found
  }
  return [lsort -unique $clocks]
}

proc option_values {arguments options} {
  set values {}
  set given 0
  for {set k 0} {$k < [llength $arguments]} {incr k} {
    if {[lindex $arguments $k] in $options} {
      incr k
      lappend values {*}[lindex $arguments $k]
      set given 1
    }
  }
  return [list $given $values]
}

# Launch and capture clock pairs that an exception covers. An option given with an empty list covers
# no pair, since the timer drops such an exception with a warning.
proc exception_pairs {command arguments everything} {
  set pairs {}
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set k 0} {$k < [llength $arguments]} {incr k} {
      if {[lindex $arguments $k] eq "-group"} {
        incr k
        lappend groups [object_clocks [lindex $arguments $k] $everything]
      }
    }
    if {[llength $groups] == 1} {
      set first [lindex $groups 0]
      lappend groups [lmap clock $everything {if {$clock in $first} continue; set clock}]
    }
    for {set first 0} {$first < [llength $groups]} {incr first} {
      for {set second 0} {$second < [llength $groups]} {incr second} {
        if {$first == $second} continue
        foreach launch [lindex $groups $first] {
          foreach capture [lindex $groups $second] {
            lappend pairs [list $launch $capture]
          }
        }
      }
    }
    return [lsort -unique $pairs]
  }
  lassign [option_values $arguments {-from -rise_from -fall_from}] given from
  set from_clocks [expr {$given ? [object_clocks $from $everything] : $everything}]
  lassign [option_values $arguments {-to -rise_to -fall_to}] given to
  set to_clocks [expr {$given ? [object_clocks $to $everything] : $everything}]
  foreach launch $from_clocks {
    foreach capture $to_clocks {
      lappend pairs [list $launch $capture]
    }
  }
  return $pairs
}

# timing paths of a clock pair, one per endpoint
proc path_ends {launch capture delay} {
  return [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
    -group_path_count $::path_limit -endpoint_path_count 1]
}

proc ps {seconds {digits 1}} {
  return [format %.${digits}f [sta::time_sta_ui $seconds]]
}

proc worst_slack {ends {digits 1}} {
  set worst none
  foreach end $ends {
    set slack [ps [$end slack] $digits]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
