source [file join [file dirname [info script]] check_setup.tcl]
source [file join [file dirname [info script]] exceptions.tcl]

set crossing_clocks {core_clk train_clk solve_clk aclk orx_clk}
set synchronous_clocks {core_clk train_clk solve_clk aclk}
set bounded_clock orx_clk

# exceptions recorded as the constraints apply them
keep_exceptions

proc exception_kind {exception} {
  set arguments [dict get $exception args]
  set scope ""
  if {"-setup" in $arguments} {
    set scope " setup"
  } elseif {"-hold" in $arguments} {
    set scope " hold"
  }
  set value [lindex [lsearch -all -inline -regexp $arguments {^-?[0-9.]+$}] 0]
  switch [dict get $exception command] {
    set_false_path { return "false path$scope" }
    set_multicycle_path { return "multicycle path $value$scope" }
    set_clock_groups { return "clock groups" }
    set_max_delay { return "max delay $value" }
    set_min_delay { return "min delay $value" }
  }
}

# comment block above a command, past the lines that set up its objects
proc comment_above {lines line} {
  set k [expr {$line - 2}]
  while {$k >= 0} {
    set text [string trim [lindex $lines $k]]
    if {$text eq ""} {
      return ""
    }
    if {[string index $text 0] eq "#"} {
      break
    }
    incr k -1
  }
  if {$k < 0} {
    return ""
  }
  set comment {}
  while {$k >= 0 && [string index [string trim [lindex $lines $k]] 0] eq "#"} {
    set comment [linsert $comment 0 [string trim [string range [string trim [lindex $lines $k]] 1 end]]]
    incr k -1
  }
  return [join $comment " "]
}

run_check CROSSINGS {
  set layout [required_env CHECK_LAYOUT]
  set sdc_file [required_file CHECK_SDC]
  set out_dir [required_env CHECK_OUT]
  file mkdir $out_dir

  read_corner
  set block [open_layout $layout]
  read_sdc $sdc_file
  set timing [prepare_timing $block]
  puts "note: $lib_corner corner, $timing"

  set failures {}
  foreach clock $crossing_clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      lappend failures "no clock $clock in $sdc_file"
    }
  }
  if {[llength $failures] > 0} {
    verdict CROSSINGS $failures
  }

  # where each exception stands in the constraints, and why
  set handle [open $sdc_file]
  set sdc_text [read $handle]
  close $handle
  set sdc_lines [split $sdc_text \n]
  set placed {}
  set unexplained 0
  foreach exception $exceptions {
    set start [string first [dict get $exception text] $sdc_text]
    if {$start < 0} {
      lappend failures "exception not found in $sdc_file: [dict get $exception text]"
      continue
    }
    set line [expr {[regexp -all \n [string range $sdc_text 0 $start]] + 1}]
    set reason [comment_above $sdc_lines $line]
    if {$reason eq ""} {
      set reason "no comment"
      incr unexplained
    }
    dict set exception line $line
    dict set exception reason $reason
    dict set exception kind [exception_kind $exception]
    dict set exception pairs [exception_pairs [dict get $exception command] [dict get $exception args] \
      $crossing_clocks]
    lappend placed $exception
  }
  figure exceptions [llength $placed]
  figure exceptions_without_comment $unexplained

  set table [open $out_dir/crossings.tsv w]
  puts $table [join {launch capture setup_endpoints worst_setup_ps hold_endpoints worst_hold_ps exception reason} \t]
  foreach launch $crossing_clocks {
    foreach capture $crossing_clocks {
      if {$launch eq $capture} continue
      set pair "${launch}_to_${capture}"

      set setup_ends [path_ends $launch $capture max]
      set hold_ends [path_ends $launch $capture min]
      set worst_setup [worst_slack $setup_ends 2]
      set worst_hold [worst_slack $hold_ends 2]
      set unbounded 0
      foreach end $setup_ends {
        if {![$end is_path_delay]} {
          incr unbounded
          set example "[get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
        }
      }
      figure ${pair}_setup_endpoints [llength $setup_ends]
      figure ${pair}_worst_setup_ps $worst_setup
      figure ${pair}_hold_endpoints [llength $hold_ends]
      figure ${pair}_worst_hold_ps $worst_hold

      set applied {}
      set reasons {}
      foreach exception $placed {
        if {[list $launch $capture] ni [dict get $exception pairs]} continue
        lappend applied "[dict get $exception kind] (line [dict get $exception line])"
        lappend reasons [dict get $exception reason]
        if {$launch in $synchronous_clocks && $capture in $synchronous_clocks &&
            [regexp {^(false|multicycle|clock groups)} [dict get $exception kind]]} {
          lappend failures "$launch to $capture: [dict get $exception kind] on line [dict get $exception line]"
        }
      }
      if {[llength $applied] == 0} {
        set applied [list "single cycle, timed"]
        set reasons [list ""]
      }
      if {($launch eq $bounded_clock || $capture eq $bounded_clock) && $unbounded > 0} {
        lappend failures "$launch to $capture: $unbounded endpoints without set_max_delay, such as $example"
      }
      puts $table [join [list $launch $capture [llength $setup_ends] $worst_setup [llength $hold_ends] \
        $worst_hold [join $applied " | "] [join $reasons " | "]] \t]
    }
  }
  close $table
  puts "table: $out_dir/crossings.tsv"
}

verdict CROSSINGS $failures
