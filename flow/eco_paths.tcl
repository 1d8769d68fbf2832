# worst setup (slow) and hold (fast) slack into each named register, and shift hold into its scan input
proc path_slacks {registers file} {
  set report [open $file w]
  puts $report [format "%-42s %10s %10s %10s" register setup_ps hold_ps shift_hold_ps]
  foreach name $registers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      close $report
      error "no register $name"
    }
    set figures {}
    foreach {scene kind pin} {slow max D fast min D shift_fast min SI} {
      if {$scene eq "shift_fast"} {
        set_mode shift
      }
      set worst ""
      foreach path_end [find_timing_paths -to [sta::db_to_sta_pin [$inst findITerm $pin]] \
          -path_delay $kind -scene $scene -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set_mode func
      lappend figures [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    puts $report [format "%-42s %10s %10s %10s" $name {*}$figures]
  }
  close $report
  puts [exec cat $file]
}

# registers whose next state the patch changes, and its new ones, from the patch's summary (one name a line)
proc patch_registers {summary} {
  set handle [open $summary]
  set lines [split [read $handle] "\n"]
  close $handle
  set registers {}
  set found 0
  set inside 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^"(changed_registers|new_registers)": \[(\]?)} $line -> key empty]} {
      incr found
      set inside [expr {$empty eq ""}]
    } elseif {$inside && [regexp {^\]} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^"(.*)",?$} $line -> name]} {
      lappend registers $name
    }
  }
  if {$found != 2} {
    error "$summary lacks the lists of changed and new registers"
  }
  return $registers
}

# worst slack of the paths through a pin, or into it with -to; empty where none is timed
proc pin_slack {pin kind scene {how -through}} {
  set worst ""
  foreach path_end [find_timing_paths $how $pin -path_delay $kind -scene $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The extracted wires of the start database are kept as text, so that a net's section can be written
# out again with stubs to new pins and read back for that net alone.
proc spef_load {file} {
  global spef_text spef_header spef_map_end
  set handle [open $file]
  set spef_text [read $handle]
  close $handle
  set map [string first "\n*NAME_MAP\n" $spef_text]
  if {$map < 0} {
    error "$file has no name map"
  }
  set spef_header [string range $spef_text 0 $map]
  set spef_map_end [string first "\n*PORTS\n" $spef_text $map]
  if {$spef_map_end < 0} {
    set spef_map_end [string first "\n*D_NET " $spef_text $map]
  }
}

# the database keeps slashes and brackets of flat names escaped, and the SPEF also escapes these two
proc spef_name {name} {
  string map {$ \\$ . \\.} $name
}

proc spef_ref {name} {
  global spef_text spef_map_end
  set at [string first " [spef_name $name]\n" $spef_text]
  if {$at < 0 || $at > $spef_map_end} {
    return ""
  }
  set line [expr {[string last "\n" $spef_text $at] + 1}]
  return [string range $spef_text $line [expr {$at - 1}]]
}

proc spef_mapped {ref} {
  global spef_text spef_map_end
  set at [string first "\n$ref " $spef_text]
  if {$at < 0 || $at > $spef_map_end} {
    return $ref
  }
  set start [expr {$at + [string length $ref] + 2}]
  return [string range $spef_text $start [expr {[string first "\n" $spef_text $start] - 1}]]
}

# a net's section as lines, with its name reference; empty where the file has none
proc spef_section {name} {
  global spef_text spef_map_end
  set ref [spef_ref $name]
  if {$ref eq ""} {
    return {}
  }
  set start [string first "\n*D_NET $ref " $spef_text $spef_map_end]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n*END" $spef_text $start]
  return [list $ref [split [string range $spef_text [expr {$start + 1}] [expr {$end - 1}]] "\n"]]
}
