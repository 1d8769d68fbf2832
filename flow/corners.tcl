# slow corner for setup, fast corner for hold
proc read_corners {} {
  global platform_dir vt_flavors corner_libs
  define_corners {*}[dict keys $corner_libs]
  set lef $platform_dir/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef/fakeram_256x64.lef
  read_lef $lef/fakeregfile_128x64.lef

  set lib $platform_dir/lib/NLDM
  set vt_names {L LVT R RVT SL SLVT}
  dict for {corner tag} $corner_libs {
    foreach vt $vt_flavors {
      set name [dict get $vt_names $vt]
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [glob $lib/asap7sc7p5t_${group}_${name}_${tag}_nldm_*.lib*] 0]
      }
    }
    read_liberty -corner $corner $lib/fakeram_256x64.lib
    read_liberty -corner $corner $lib/fakeregfile_128x64.lib
  }
}

# scan shift as a second mode, timed at the fast corner, for hold repair
proc add_shift_mode {} {
  global shift_sdc corner_libs
  set tag [dict get $corner_libs fast]
  set libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${tag}_* $name] || [string match fake* $name]} {
      lappend libraries $name
    }
  }
  # the scene comes first, since the port budgets of the constraints count from its clock arrivals
  set_mode shift
  define_scene shift_fast -mode shift -liberty [lsort -unique $libraries]
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

proc worst_slack_of {clock corner kind} {
  set worst ""
  foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay $kind -scene $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc slack_table {file} {
  set report [open $file w]
  puts $report [format "%-10s %-6s %10s %10s" clock corner setup_ps hold_ps]
  foreach clock {core_clk train_clk solve_clk aclk orx_clk} {
    foreach corner {slow fast} {
      puts $report [format "%-10s %-6s %10s %10s" $clock $corner [worst_slack_of $clock $corner max] \
        [worst_slack_of $clock $corner min]]
    }
  }
  close $report
  puts [exec cat $file]
}

# extraction into every scene
# The shift scene gets the extraction too. Without it that scene keeps whatever wires it had (none after
# reading the database), and its hold and slew figures are meaningless.
proc read_extraction {file} {
  global platform_dir corner_libs
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [concat [dict keys $corner_libs] shift_fast] {
    read_spef -corner $scene $file
  }
}

# a routed or clock-tree database with both corners, propagated clocks and the functional constraints
proc open_timed_stage {stage} {
  global out_dir
  read_corners
  read_db $out_dir/$stage/pimd.odb
  set_wires
  bar_cells
  set ::clock_tree_built 1
  set_mode func
  read_timing
  set_propagated_clock [all_clocks]
}

# one corner alone
proc keep_corner {corner} {
  global corner_libs
  set corner_libs [dict filter $corner_libs key $corner]
  if {[dict size $corner_libs] != 1} {
    error "no corner $corner"
  }
}
