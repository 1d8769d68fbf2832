source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# two of these sessions run side by side
if {[info exists ::env(HANDOFF_THREADS)] && $::env(HANDOFF_THREADS) ne ""} {
  set_thread_count $::env(HANDOFF_THREADS)
} else {
  set_thread_count 4
}

set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_cell $::env(HANDOFF_CELL)
set view $handoff_dir/$handoff_cell
set mode_sdc [dict create func $::env(PIMD_SDC) shift $::env(PIMD_SHIFT_SDC)]

# A model is written with its corner alone. With both loaded, the writer gives the fast model the
# slow clock-to-output times, which hides hold misses at the chip.
if {$step eq "model"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  keep_corner $corner
}
read_corners
read_db $out_dir/final/pimd.odb
set block [ord::get_db_block]

# The database can't rename its block, so the writers give the RTL top and each written view has the
# hand-off cell put into its one line that names the design.
proc name_cell {path pattern replacement} {
  global design_top handoff_cell
  if {$handoff_cell eq $design_top} return
  set input [open $path]
  set output [open $path.named w]
  set named 0
  while {[gets $input line] >= 0} {
    if {!$named && [regsub $pattern $line $replacement line]} {
      set named 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$named} {
    file delete $path.named
    error "$path has no line that names $design_top"
  }
  file rename -force $path.named $path
}

switch $step {
  views {
    # parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view.spef
    name_cell $view.spef "^\\*DESIGN \"$design_top\"\$" "*DESIGN \"$handoff_cell\""

    # netlists
    # Fill, decap and taps have no timing view, so only the netlist with supplies keeps them.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $view.v
    write_verilog -include_pwr_gnd $view.pg.v
    foreach netlist [list $view.v $view.pg.v] {
      name_cell $netlist "^module $design_top\\M" "module $handoff_cell"
    }

    # abstract
    # The writer obstructs the whole die on every layer in use, implants and the supply layers too, and
    # gives the supplies their M9 pins only. The abstract keeps the obstructions of M1 to M7 and gives
    # each supply pin its grid straps on M8 and M9. As in the kit's macro abstracts, the obstructions
    # cover the edge pins.
    file mkdir $handoff_dir/work
    write_abstract_lef -bloat_occupied_layers $handoff_dir/work/pimd.written.lef
    set handle [open $handoff_dir/work/pimd.written.lef]
    set written [split [read $handle] \n]
    close $handle

    set obstruction_layers {}
    for {set level 1} {$level <= [string range [lindex $signal_layers 1] 1 end]} {incr level} {
      lappend obstruction_layers M$level
    }

    set straps [dict create]
    set uses [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      dict set uses [$net getName] [$net getSigType]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer ni $power_layers} continue
          dict lappend straps [$net getName] $layer [format "%.3f %.3f %.3f %.3f" \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }

    proc strap_port {pin} {
      global power_layers straps
      set lines {}
      foreach layer $power_layers {
        lappend lines "      LAYER $layer ;"
        foreach {strap_layer rect} [dict get $straps $pin] {
          if {$strap_layer eq $layer} {
            lappend lines "        RECT  $rect ;"
          }
        }
      }
      return $lines
    }

    set lef {}
    set section ""
    set keep 1
    set supplies_written {}
    foreach line $written {
      set words [regexp -all -inline {\S+} $line]
      lassign $words first second
      if {$section eq "" && $first in {MACRO FOREIGN END} && $second eq $design_top} {
        regsub "\\m$design_top\\M" $line $handoff_cell line
      } elseif {$section eq "" && $first eq "PIN" && [dict exists $straps $second]} {
        set section supply
        set pin $second
        set pin_layers {}
        lappend supplies_written $pin
      } elseif {$section eq "supply" && $first eq "LAYER"} {
        lappend pin_layers $second
      } elseif {$section eq "supply" && $first eq "PORT"} {
        lappend lef $line {*}[strap_port $pin]
        set keep 0
        continue
      } elseif {$section eq "supply" && $line eq "    END"} {
        set keep 1
        puts "abstract: the writer gave $pin pins on [lsort -unique $pin_layers], the grid straps on $power_layers"
      } elseif {$section eq "supply" && $first eq "END" && $second eq $pin} {
        set section ""
      } elseif {$section eq "" && $first eq "OBS"} {
        # supplies that the writer left out
        foreach pin [dict keys $straps] {
          if {$pin in $supplies_written} continue
          puts "abstract: the writer gave $pin no pin, the grid straps on $power_layers"
          lappend lef "  PIN $pin" "    DIRECTION INOUT ;" "    USE [dict get $uses $pin] ;" "    PORT" \
            {*}[strap_port $pin] "    END" "  END $pin"
        }
        set section obstruction
      } elseif {$section eq "obstruction" && $first eq "LAYER"} {
        set keep [expr {$second in $obstruction_layers}]
      } elseif {$section eq "obstruction" && $first eq "END"} {
        set section ""
        set keep 1
      }
      if {$keep} {
        lappend lef $line
      }
    }
    set handle [open $view.lef w]
    puts -nonewline $handle [join $lef \n]
    close $handle
  }

  constraints {
    # constraints as the chip reads them, with the reference registers that both corners choose
    foreach corner_name [dict keys $corner_libs] {
      read_spef -corner $corner_name $view.spef
    }
    set ::clock_tree_built 1
    set mode $::env(HANDOFF_MODE)
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    write_sdc $view.$mode.sdc
    name_cell $view.$mode.sdc "^current_design $design_top\$" "current_design $handoff_cell"
  }

  model {
    read_spef $view.spef
    set ::clock_tree_built 1

    # The driving cell would be counted into every arc, the clock's too, and it names a slow-corner
    # cell. The model reads a copy of the constraints without it.
    set handle [open [dict get $mode_sdc $mode]]
    set lines [split [string map {"\\\n" " "} [read $handle]] \n]
    close $handle
    file mkdir $handoff_dir/work
    set model_sdc $handoff_dir/work/pimd.$mode.model.sdc
    set handle [open $model_sdc w]
    foreach line $lines {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $handle $line
      }
    }
    close $handle
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${handoff_cell}_${mode}_$corner -cell_name $handoff_cell \
      $view.$mode.$corner.lib
  }

  default {
    error "no step $step"
  }
}
