source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
} else {
  set_thread_count 3
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# one verdict line; a check that can't run fails
proc verdict {check failures} {
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "miss: $failure"
    }
    puts "$check FAIL"
    exit 1
  }
  puts "$check PASS"
  exit 0
}

proc run_check {check body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "error: $message"
    puts "$check FAIL"
    exit 1
  }
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required_env $name]
  if {![file readable $path]} {
    error "no file $path ($name)"
  }
  return $path
}

proc read_corner {} {
  global platform_dir vt_flavors lib_corner
  set lib $platform_dir/lib/NLDM
  set vt_names {L LVT R RVT SL SLVT}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $lib/asap7sc7p5t_${group}_${name}_${lib_corner}_nldm_*.lib*]
      if {[llength $files] == 0} {
        error "no $group $name Liberty at corner $lib_corner"
      }
      read_liberty [lindex [lsort $files] 0]
    }
  }
  read_liberty $lib/fakeram_256x64.lib
  read_liberty $lib/fakeregfile_128x64.lib
}

# a checkpoint of the router, or a DEF with the kit's LEF
proc open_layout {path} {
  global platform_dir vt_flavors
  if {![file readable $path]} {
    error "no layout at $path"
  }
  if {[file extension $path] eq ".def"} {
    set lef $platform_dir/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
      read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeram_256x64.lef
    read_lef $lef/fakeregfile_128x64.lef
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$path holds no block"
  }
  return $block
}

# threshold flavour from the cell name: L, R or SL
proc cell_vt {master_name} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return ""
  }
  return $vt
}

proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^FILLER} [$master getName]]}]
}

proc is_decap {master} {
  return [regexp {^DECAP} [$master getName]]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]}]
}

proc is_macro {master} {
  return [string match BLOCK* [$master getType]]
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc wired_nets {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}

# cells that drive a net of the clock network, by instance name
proc clock_net_drivers {} {
  set drivers [dict create]
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set drivers [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  return $drivers
}

proc has_clock_tree {} {
  dict for {inst master} [clock_net_drivers] {
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] > 0 && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      return 1
    }
  }
  return 0
}

# routed layouts are extracted, placed ones estimated; clocks propagate once a tree is built
proc prepare_timing {block} {
  global platform_dir
  set_wire_values
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  } elseif {[wired_nets $block] > 0} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""} {
    set clocks $::env(CHECK_CLOCKS)
  } elseif {[has_clock_tree]} {
    set clocks propagated
  } else {
    set clocks ideal
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks ne "ideal"} {
    error "clocks $clocks are neither ideal nor propagated"
  }
  return "$parasitics, $clocks clocks"
}
