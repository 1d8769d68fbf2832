source [file join [file dirname [info script]] check_setup.tcl]

set slvt_limit_pct 32.0

run_check VT_SHARE {
  set layout [required_env CHECK_LAYOUT]
  set sdc_file [required_file CHECK_SDC]
  read_corner
  set block [open_layout $layout]
  read_sdc $sdc_file

  set clock_drivers [clock_net_drivers]

  set failures {}
  set counted 0
  set macros 0
  set skipped 0
  set by_vt [dict create L 0 R 0 SL 0]
  set slvt_registers {}
  set slvt_clock_buffers {}
  set slvt_clock_other 0
  set registers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[is_macro $master]} {
      incr macros
      continue
    }
    if {[is_tap $master] || [is_fill $master] || [is_decap $master]} {
      incr skipped
      continue
    }
    set vt [cell_vt $name]
    if {$vt eq ""} {
      lappend failures "cell [$inst getName] of $name has no threshold flavour in its name"
      continue
    }
    incr counted
    dict incr by_vt $vt

    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] == 0} {
      lappend failures "no Liberty cell for $name"
      continue
    }
    if {[get_property $lib_cell is_sequential]} {
      incr registers
      if {$vt eq "SL"} {
        lappend slvt_registers [$inst getName]
      }
    } elseif {[dict exists $clock_drivers [$inst getName]]} {
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr clock_buffers
        if {$vt eq "SL"} {
          lappend slvt_clock_buffers [$inst getName]
        }
      } elseif {$vt eq "SL"} {
        incr slvt_clock_other
      }
    }
  }

  if {$counted == 0} {
    error "no standard cells in $layout"
  }
  set share [expr {100.0 * [dict get $by_vt SL] / $counted}]
  figure cells $counted
  figure lvt_cells [dict get $by_vt L]
  figure rvt_cells [dict get $by_vt R]
  figure slvt_cells [dict get $by_vt SL]
  figure slvt_share_pct [format %.2f $share]
  figure registers $registers
  figure slvt_registers [llength $slvt_registers]
  figure clock_net_drivers [dict size $clock_drivers]
  figure clock_buffers $clock_buffers
  figure slvt_clock_buffers [llength $slvt_clock_buffers]
  figure slvt_clock_network_other $slvt_clock_other
  puts "note: $skipped taps, fill and decap cells and $macros macros left out"

  if {$share > $slvt_limit_pct} {
    lappend failures [format "SLVT share %.2f%% over %.1f%%" $share $slvt_limit_pct]
  }
  foreach inst [lrange $slvt_registers 0 9] {
    lappend failures "SLVT register $inst"
  }
  foreach inst [lrange $slvt_clock_buffers 0 9] {
    lappend failures "SLVT clock buffer $inst"
  }
  if {[llength $slvt_registers] + [llength $slvt_clock_buffers] > 20} {
    lappend failures "[expr {[llength $slvt_registers] + [llength $slvt_clock_buffers]}] SLVT registers and clock buffers in all"
  }
}

verdict VT_SHARE $failures
