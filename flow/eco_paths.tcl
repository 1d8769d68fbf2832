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
