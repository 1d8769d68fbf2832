source [file join [file dirname [info script]] check_setup.tcl]

set pass_through {^(BUF|HB|INV|CKINV)}
set inverting {^(INV|CKINV)}

# scan elements on a net through buffers and inverters (SI, lockup D, scan_out), with the inversions
proc chain_sinks {net inversions} {
  global pass_through inverting lockup_cell
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst $inversions]
    } elseif {$pin eq "D" && [string match ${lockup_cell}_* $master]} {
      lappend sinks [list latch $inst $inversions]
    } elseif {[regexp $pass_through $master]} {
      set through [expr {$inversions + [regexp $inverting $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] $through]
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] [[$iterm getMTerm] getName]]
    }
  }
  return {NULL ""}
}

run_check SCAN_SHIFT {
  set layout [required_env CHECK_LAYOUT]
  set out_dir [required_env CHECK_OUT]
  file mkdir $out_dir
  set block [open_layout $layout]

  set failures {}
  set lengths {}
  set chain_file [open $out_dir/chains.txt w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend failures "scan_in\[$chain\] is not connected"
      continue
    }
    set net [$port getNet]
    set flops 0
    set latches 0
    set inversions 0
    set seen [dict create]
    while 1 {
      set sinks [chain_sinks $net 0]
      if {[llength $sinks] != 1} {
        lappend failures "chain $chain: [llength $sinks] scan sinks on net [$net getName] after $flops flops"
        break
      }
      lassign [lindex $sinks 0] kind element through
      incr inversions $through
      if {$kind eq "port"} {
        if {$element ne "scan_out\[$chain\]"} {
          lappend failures "chain $chain ends on $element"
        }
        break
      }
      if {[dict exists $seen [$element getName]]} {
        lappend failures "chain $chain loops at [$element getName]"
        break
      }
      dict set seen [$element getName] 1
      lassign [output_net $element] net pin
      if {$net eq "NULL"} {
        lappend failures "chain $chain stops at [$element getName]"
        break
      }
      if {$kind eq "flop"} {
        incr flops
        if {$pin eq "QN"} {
          incr inversions
        }
      } else {
        incr latches
      }
    }
    lappend lengths $flops
    puts $chain_file "$chain $flops [expr {$inversions % 2}] $latches"
    figure chain_${chain}_flops $flops
    figure chain_${chain}_inversions $inversions
    figure chain_${chain}_lockup_latches $latches
  }
  close $chain_file

  # the stitch stage's own account of the chains
  if {[info exists ::env(CHECK_CHAIN_REPORT)] && $::env(CHECK_CHAIN_REPORT) ne ""} {
    set handle [open $::env(CHECK_CHAIN_REPORT)]
    set reported 0
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^chain\s+(\d+):\s+(\d+) flops} $line -> chain flops]} {
        lappend failures "unparsed line in $::env(CHECK_CHAIN_REPORT): $line"
        continue
      }
      incr reported
      if {$chain >= [llength $lengths] || [lindex $lengths $chain] != $flops} {
        lappend failures "chain $chain: $flops flops in the stitch report, [lindex $lengths $chain] traced"
      }
    }
    close $handle
    if {$reported != $scan_chains} {
      lappend failures "$reported chains in the stitch report, $scan_chains expected"
    }
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set traced [tcl::mathop::+ 0 {*}$lengths]
  figure scan_flops $scan_flops
  figure scan_flops_off_chains [expr {$scan_flops - $traced}]

  write_verilog $out_dir/pimd.v
  puts "netlist: $out_dir/pimd.v"
}

if {[llength $failures] > 0} {
  verdict SCAN_SHIFT $failures
}
puts "note: chains traced, the shift simulation gives the verdict"
