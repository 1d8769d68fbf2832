source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# threads of this run, where the caller limits them
if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}
# A metal-only change takes spare cells for its new cells and leaves every cell where it is.
set metal_only [expr {[info exists ::env(PIMD_ECO_METAL_ONLY)] && $::env(PIMD_ECO_METAL_ONLY) eq "1"}]

set start [clock seconds]
set shift_sdc $::env(PIMD_SHIFT_SDC)
set edits_file $::env(PIMD_ECO_EDITS)
open_timed_stage start
add_shift_mode
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $out_dir/eco
file mkdir $eco_dir

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# master, place and nets of each instance
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    set master [[$inst getMaster] getName]
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# slack table with the shift mode
proc slack_tables {file} {
  slack_table $file
  set_mode shift
  set line [format "%-10s %-6s %10s %10s" scan_clk shift [worst_slack_of scan_clk shift_fast max] \
    [worst_slack_of scan_clk shift_fast min]]
  set_mode func
  set report [open $file a]
  puts $report $line
  close $report
  puts $line
}

# worst setup slack into the output stage: the add-and-saturate registers, the output buffer and the
# transmit ports
proc output_stage_slack {} {
  set worst ""
  set ends [concat [get_pins -quiet {u_injector/sample_11*/D u_injector/valid_11*/D u_injector/head*/D \
    u_injector/skid*/D u_injector/advance*/D u_injector/in_ready*/D}] [get_ports {tx_out_* tx_in_ready}]]
  foreach path_end [find_timing_paths -to $ends -path_delay max -scene slow -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

read_extraction $eco_dir/pimd_before.spef
slack_tables $eco_dir/slack_before.rpt
set output_stage_before [output_stage_slack]
if {$metal_only} {
  source [file join [file dirname [info script]] eco_paths.tcl]
  set changed_registers [patch_registers [file join [file dirname $edits_file] patch.json]]
  path_slacks [lmap name $changed_registers {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}] \
    $eco_dir/paths_before.rpt
}
set before [cell_state]

# Fill comes out, and goes in again at the finish. A metal-only change keeps every filler cell and is
# routed in a stage of its own.
if {!$metal_only} {
  remove_fillers
  global_route -start_incremental
}

# commands of the generated patch
set patch_nets {}
set patch_insts {}
set new_registers {}
proc eco_new_net {name} {
  global block patch_nets
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the database already"
  }
  dict set patch_nets $name [odb::dbNet_create $block $name]
}
# the net on a released driver's pin, taken from that driver for a copied gate to drive
proc eco_keep_net {name inst_name pin} {
  global patch_nets
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $inst_name/$pin has no net"
  }
  $iterm disconnect
  dict set patch_nets $name $net
}
proc eco_net {name} {
  global patch_nets
  return [dict get $patch_nets $name]
}
# A register keeps the name that synthesis gave it, escaped as the database holds the released ones, so
# that a DEF reader does not take the slash for a level of hierarchy.
proc eco_new_inst {name master} {
  global block db patch_insts
  set cell [$db findMaster $master]
  if {$cell eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot create $name as $master"
  }
  set escaped [string map {/ \\/ [ \\[ ] \\]} $name]
  dict set patch_insts $name [odb::dbInst_create $block $cell $escaped]
}
proc find_pin {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}
proc eco_connect {inst_name pin net} {
  [find_pin $inst_name $pin] connect $net
}
proc eco_reconnect {inst_name pin net} {
  set iterm [find_pin $inst_name $pin]
  $iterm disconnect
  $iterm connect $net
}
proc eco_pin_net {inst_name pin} {
  set net [[find_pin $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $inst_name/$pin has no net"
  }
  return $net
}
# an input port whose only load is a buffer is read after that buffer
proc eco_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
# A read from a register's buffer tree is moved to a copy below, once the patch is in place. The copies
# of the same sense, through buffers and pairs of inverters, and the setup slack of their drivers are
# taken at the first read, because a net loses its extracted wires, and its delay, as soon as the patch
# adds a pin.
set tree_roots [dict create]
proc eco_tree_net {inst_name pin} {
  global tree_roots
  set root [eco_pin_net $inst_name $pin]
  if {[dict exists $tree_roots $root]} {
    return $root
  }
  set copies {}
  foreach {net driver} [same_sense_copies $root] {
    lappend copies [list $net $driver [get_property [sta::db_to_sta_pin $driver] slack_max]]
  }
  dict set tree_roots $root [list "$inst_name/$pin" $copies]
  return $root
}
proc same_sense_copies {root} {
  set copies {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net sense
    set queue [lrange $queue 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next $sense
      } elseif {[regexp {^INV} $master]} {
        set next [expr {!$sense}]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
        lappend queue [list $output $next]
      }
    }
    if {!$sense && $driver ne "NULL"} {
      lappend copies $net $driver
    }
  }
  return $copies
}
proc eco_new_register {name kind args} {
  global new_registers
  lappend new_registers [list $name $kind {*}$args]
}
proc eco_remove {name} {
  global block metal_only
  if {$metal_only} {
    error "the patch removes $name, which a metal-only change cannot"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to remove"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# a spare is free while every input is on its group's tie net and its outputs are open
proc free_spare {inst} {
  if {![regexp {^(spare_[0-9]+)_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${group}_tie_net"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Standing of the nets and pins that the patch will join, timed before it joins them: setup at the slow
# corner and hold at the fast one, over the paths through a driver or into a register's input. A net loses
# its extracted wires as soon as it gains a pin, so these are taken from the edits' text ahead of them.
set standing [dict create]
proc note_standing {key iterm how} {
  global standing
  if {[dict exists $standing $key]} return
  set pin [sta::db_to_sta_pin $iterm]
  dict set standing $key [list [pin_slack $pin max slow $how] [pin_slack $pin min fast $how]]
}
if {$metal_only} {
  set handle [open $edits_file]
  set edits_text [read $handle]
  close $handle
  foreach {-> kind inst_name pin} [regexp -all -inline {eco_(pin|tree|keep)_net (?:\S+ )?\{([^\}]*)\} \{([^\}]*)\}} \
      $edits_text] {
    set iterm [find_pin $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    note_standing net:[$net getName] $iterm -through
    if {$kind eq "tree"} {
      foreach {copy driver} [same_sense_copies $net] {
        note_standing net:[$copy getName] $driver -through
      }
    }
  }
  foreach {-> inst_name pin} [regexp -all -inline {eco_reconnect \{([^\}]*)\} (\S+)} $edits_text] {
    set iterm [find_pin $inst_name $pin]
    note_standing pin:[[$iterm getInst] getName]/$pin $iterm -to
  }
  puts "eco: standing of [dict size $standing] nets and pins before the patch"
}

source $edits_file
puts [format "eco: patch of %d cells and %d nets, %d new registers" [dict size $patch_insts] \
  [dict size $patch_nets] [llength $new_registers]]

# The root of a wide tree, such as the core reset, has no setup slack to give to the patch's wire. The
# patch's loads on a tree root move to the copy whose driver had the slack and lies nearest to the
# patch's other database pins.
set critical_slack 60.0
set tree_reads {}
if {[dict size $tree_roots]} {
  set patch_cells [dict create]
  foreach inst [dict values $patch_insts] {
    dict set patch_cells $inst 1
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [dict values $patch_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $tree_roots $net]} continue
      foreach other [$net getITerms] {
        if {[dict exists $patch_cells [$other getInst]] || [[$other getInst] getPlacementStatus] eq "NONE"} continue
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "the patch reads no placed pin beside its tree roots"
  }
  set patch_x [expr {$sum_x / $count}]
  set patch_y [expr {$sum_y / $count}]
  dict for {root entry} $tree_roots {
    lassign $entry source copies
    set best ""
    foreach copy $copies {
      lassign $copy net driver slack
      lassign [[$driver getInst] getLocation] x y
      set gap [expr {abs($x - $patch_x) + abs($y - $patch_y)}]
      set fits [expr {$slack >= $critical_slack}]
      if {$best eq "" || $fits > [lindex $best 3] || ($fits == [lindex $best 3] && \
          ($fits ? $gap < [lindex $best 2] : $slack > [lindex $best 1]))} {
        set best [list $net $slack $gap $fits $driver]
      }
    }
    lassign $best copy slack gap fits driver
    if {$copy ne $root} {
      foreach iterm [$root getITerms] {
        if {[dict exists $patch_cells [$iterm getInst]]} {
          $iterm disconnect
          $iterm connect $copy
        }
      }
    }
    set line [format "%s read at %s (%s/%s), slack %.1f ps, %.1f um from the patch, %d copies of the same sense" \
      $source [$copy getName] [[$driver getInst] getName] [[$driver getMTerm] getName] $slack [um $gap] \
      [llength $copies]]
    lappend tree_reads $line
    puts "eco: $line"
  }
}

# free spares by master, and the new cells that find none
if {$metal_only} {
  set free_spares [dict create]
  foreach inst [$block getInsts] {
    if {[free_spare $inst]} {
      dict lappend free_spares [[$inst getMaster] getName] $inst
    }
  }
  set wanted [dict create]
  dict for {name inst} $patch_insts {
    dict lappend wanted [[$inst getMaster] getName] $name
  }
  set short {}
  dict for {master names} $wanted {
    set free 0
    if {[dict exists $free_spares $master]} {
      set free [llength [dict get $free_spares $master]]
    }
    if {[llength $names] > $free} {
      puts "eco: $master wanted by [llength $names] new cells, $free free spares: [join $names]"
      lappend short {*}[lmap name $names {list $name $master}]
    }
  }
  if {[llength $short]} {
    error "[llength $short] new cells find no free spare of their master, so the change is not\
      metal-only: [join [lmap entry $short {format "%s (%s)" {*}$entry}] {, }]"
  }
}

# first place of each new cell: the mean of the placed cells on its nets, repeated so that cells
# that only meet other new cells follow them
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [dict values $patch_insts]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set known [dict create]
for {set round 0} {$round < 20} {incr round} {
  set placed_now 0
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $known $other_inst]} {
          lassign [dict get $known $other_inst] x y
        } else {
          set center [pin_center $other]
          if {$center eq "" || [dict exists $is_new $other_inst]} continue
          lassign $center x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set known $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr placed_now
    }
  }
  if {$placed_now == [llength $new_insts]} break
}
foreach inst $new_insts {
  if {![dict exists $known $inst]} {
    error "no place for [$inst getName]: none of its nets reaches a placed cell"
  }
}

# the clock tree below a root net: nets that feed registers, through buffers and inverters
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV)} $name]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^SDFH} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    # only the tree's own leaves; the dividers' tap beside the clock pin is none
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$sinks > 0 && $driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}
# Each new cell takes the free spare of its master nearest to its first place, the closest pairs
# first. The cell's pins move to the spare and the cell itself is deleted. A spare register takes
# the register's name, so that the netlist still matches the RTL by name.
set locked {}
set spares_taken {}
set renamed [dict create]
if {$metal_only} {
  # A new register counts, beside its logic, the way from the spare to the nearest register on a leaf
  # of its clock, which its clock stub must cover.
  set leaf_sinks [dict create]
  set leaf_places [dict create]
  foreach entry $new_registers {
    lassign $entry name kind source pin
    set root [expr {$kind eq "port" ? [[$block findBTerm $source] getNet] : [eco_pin_net $source $pin]}]
    set sinks {}
    set places {}
    foreach leaf [clock_leaves $root] {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [[$iterm getInst] getLocation]
          lappend places [list $leaf {*}[[$iterm getInst] getLocation]]
        }
      }
    }
    dict set leaf_sinks [dict get $patch_insts $name] $sinks
    dict set leaf_places [dict get $patch_insts $name] $places
  }

  set leaf_gap [dict create]
  set pairs {}
  foreach inst $new_insts {
    lassign [dict get $known $inst] x y
    foreach spare [dict get $free_spares [[$inst getMaster] getName]] {
      set box [$spare getBBox]
      set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {[dict exists $leaf_sinks $inst]} {
        lassign [$spare getLocation] spare_x spare_y
        set nearest ""
        foreach sink [dict get $leaf_sinks $inst] {
          set way [expr {abs([lindex $sink 0] - $spare_x) + abs([lindex $sink 1] - $spare_y)}]
          if {$nearest eq "" || $way < $nearest} {
            set nearest $way
          }
        }
        dict set leaf_gap $spare $nearest
        set gap [expr {$gap + $nearest}]
      }
      lappend pairs [list $gap $inst $spare]
    }
  }
  set spare_of [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap inst spare
    if {[dict exists $spare_of $inst] || [dict exists $taken $spare]} continue
    dict set spare_of $inst [list $spare $gap]
    dict set taken $spare 1
  }

  # The nearest spare of each cell alone can string a patch between groups far apart. Each cell then
  # moves to the free spare of its master, or swaps spares with a cell of the same master, where the
  # half-perimeter of the nets that it joins shrinks, until no move gains.
  proc spare_center {spare} {
    set box [$spare getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set cell_nets [dict create]
  set net_fixed [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict lappend cell_nets $inst $net
      if {[dict exists $net_fixed $net]} continue
      set points {}
      foreach other [$net getITerms] {
        if {[dict exists $is_new [$other getInst]]} continue
        set center [pin_center $other]
        if {$center ne ""} {
          lappend points $center
        }
      }
      dict set net_fixed $net $points
    }
  }
  proc net_length {net} {
    upvar 1 net_fixed net_fixed spare_of spare_of
    set points [dict get $net_fixed $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $spare_of $inst]} {
        lappend points [spare_center [lindex [dict get $spare_of $inst] 0]]
      }
    }
    if {[llength $points] < 2} {
      return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  proc cell_cost {insts} {
    upvar 1 net_fixed net_fixed spare_of spare_of cell_nets cell_nets leaf_gap leaf_gap
    set nets [lsort -unique [concat {*}[lmap inst $insts {dict get $cell_nets $inst}]]]
    set cost 0
    foreach net $nets {
      incr cost [net_length $net]
    }
    foreach inst $insts {
      set spare [lindex [dict get $spare_of $inst] 0]
      if {[dict exists $leaf_gap $spare]} {
        incr cost [dict get $leaf_gap $spare]
      }
    }
    return $cost
  }
  set length_before [cell_cost $new_insts]
  for {set round 0} {$round < 10} {incr round} {
    set gained 0
    foreach inst $new_insts {
      set master [[$inst getMaster] getName]
      set current [lindex [dict get $spare_of $inst] 0]
      set best_gain 0
      set best ""
      foreach spare [dict get $free_spares $master] {
        if {$spare eq $current} continue
        set owner ""
        if {[dict exists $taken $spare]} {
          foreach other $new_insts {
            if {[lindex [dict get $spare_of $other] 0] eq $spare} {
              set owner $other
            }
          }
        }
        set involved [expr {$owner eq "" ? [list $inst] : [list $inst $owner]}]
        set cost_before [cell_cost $involved]
        dict set spare_of $inst [list $spare 0]
        if {$owner ne ""} {
          dict set spare_of $owner [list $current 0]
        }
        set cost_after [cell_cost $involved]
        dict set spare_of $inst [list $current 0]
        if {$owner ne ""} {
          dict set spare_of $owner [list $spare 0]
        }
        if {$cost_before - $cost_after > $best_gain} {
          set best [list $spare $owner]
          set best_gain [expr {$cost_before - $cost_after}]
        }
      }
      if {$best ne ""} {
        lassign $best spare owner
        dict set spare_of $inst [list $spare 0]
        dict set taken $spare 1
        if {$owner ne ""} {
          dict set spare_of $owner [list $current 0]
        } else {
          dict unset taken $current
        }
        incr gained
      }
    }
    if {$gained == 0} break
  }
  set length_after [cell_cost $new_insts]
  puts [format "eco: spare wires %.1f um by nearest spare, %.1f um after %d rounds of moves" \
    [um $length_before] [um $length_after] [expr {$round + 1}]]

  # Each choice is timed before it is kept. A spare farther than the reach from the middle of the pins
  # that it joins is refused without timing. Every net of the patch gets wires from the places of its pins:
  # a tapped net keeps its extracted section and gains a stub from its nearest old pin to each new one,
  # and a new net is a star from its driver. A new register joins the clock leaf nearest to its spare for
  # the while. A spare is refused where any net that it joins would fall below the route stage's margins,
  # or, where the net missed them before the patch, would lose more than the tolerance; the cell then
  # tries its next spare within the reach.
  set spare_reach $eco_spare_reach
  if {[info exists ::env(PIMD_ECO_SPARE_REACH)] && $::env(PIMD_ECO_SPARE_REACH) ne ""} {
    set spare_reach $::env(PIMD_ECO_SPARE_REACH)
  }
  set reach_dbu [dbu $spare_reach]
  set setup_margin $route_setup_margin
  if {[info exists ::env(PIMD_ECO_SETUP_MARGIN)] && $::env(PIMD_ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(PIMD_ECO_SETUP_MARGIN)
  }
  set hold_margin $route_hold_margin
  set wire_resistance [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]
  set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
  spef_load $eco_dir/pimd_before.spef
  set model_file $eco_dir/spare_model.spef
  set shared_pins {CLK SE SI}

  proc pin_place {iterm} {
    global spare_of
    set inst [$iterm getInst]
    if {[dict exists $spare_of $inst]} {
      set iterm [[lindex [dict get $spare_of $inst] 0] findITerm [[$iterm getMTerm] getName]]
    }
    return [lrange [$iterm getAvgXY] 1 2]
  }
  proc pin_node {iterm} {
    return "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
  }
  proc cell_place {inst} {
    global spare_of
    if {[dict exists $spare_of $inst]} {
      set inst [lindex [dict get $spare_of $inst] 0]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # data nets of a cell, and the leaf that a new register joins
  proc model_nets {inst} {
    global shared_pins trial_leaf
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $shared_pins} continue
      lappend nets $net
    }
    if {[dict exists $trial_leaf $inst]} {
      lappend nets [dict get $trial_leaf $inst]
    }
    return [lsort -unique $nets]
  }

  # distance of a cell's spare from the middle of the cells on its data nets
  proc middle_gap {inst} {
    global shared_pins
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $shared_pins} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [cell_place [$other getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      return 0
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lassign [cell_place $inst] x y
    return [expr {abs($sum_x / [llength $points] - $x) + abs($sum_y / [llength $points] - $y)}]
  }

  proc join_leaf {inst} {
    global leaf_places trial_leaf spare_of
    if {![dict exists $leaf_places $inst]} return
    lassign [[lindex [dict get $spare_of $inst] 0] getLocation] x y
    set best ""
    foreach place [dict get $leaf_places $inst] {
      lassign $place leaf sink_x sink_y
      set way [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $way < [lindex $best 1]} {
        set best [list $leaf $way]
      }
    }
    set leaf [lindex $best 0]
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne $leaf} {
      if {[$clock getNet] ne "NULL"} {
        $clock disconnect
      }
      $clock connect $leaf
    }
    dict set trial_leaf $inst $leaf
  }

  # A net's section in the model is its extracted one where it has one: a pin that the net lost becomes a
  # node of its old wire, and a new pin gets a stub from the nearest old pin that it kept. A new net, or
  # one that kept no old pin, is a star from its driver.
  proc net_model {net} {
    global wire_resistance wire_capacitance ideal_inst
    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      dict set pins [pin_node $iterm] $iterm
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return {}
    }
    set section [spef_section [$net getName]]
    set kept {}
    if {[llength $section]} {
      lassign $section ref lines
      set keys [dict create]
      foreach line $lines {
        if {[regexp {^\*I ((\S+):(\S+)) } $line -> raw owner pin]} {
          dict set keys $raw "[spef_mapped $owner]:$pin"
        }
      }
      dict for {raw key} $keys {
        if {[dict exists $pins $key]} {
          lappend kept $key
        }
      }
    }
    if {[llength $kept]} {
      set renamed [dict create]
      set index 900000
      dict for {raw key} $keys {
        if {$key ni $kept} {
          dict set renamed $raw $ref:[incr index]
        }
      }
      set total [lindex [lindex $lines 0] 2]
      set conn {}
      set caps {}
      set resistors {}
      set part head
      foreach line [lrange $lines 1 end] {
        switch -- $line {
          *CONN { set part conn; continue }
          *CAP { set part cap; continue }
          *RES { set part res; continue }
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} continue
        if {$part eq "conn"} {
          if {[dict get $keys [lindex $fields 1]] in $kept} {
            lappend conn $line
          }
          continue
        }
        set fields [lmap field $fields {expr {[dict exists $renamed $field] ? [dict get $renamed $field] : $field}}]
        switch -- $part {
          cap {
            # a coupling goes to ground on this net's own node
            if {[llength $fields] == 4} {
              lassign $fields -> first second value
              set own [expr {[string first $ref: $first] == 0 || [dict exists $keys $first]}]
              lappend caps [list [expr {$own ? $first : $second}] $value]
            } else {
              lappend caps [lrange $fields 1 2]
            }
          }
          res { lappend resistors [lrange $fields 1 3] }
        }
      }
      dict for {node iterm} $pins {
        if {$node in $kept} continue
        lassign [pin_place $iterm] x y
        set nearest ""
        foreach old $kept {
          lassign [pin_place [dict get $pins $old]] old_x old_y
          set way [expr {abs($old_x - $x) + abs($old_y - $y)}]
          if {$nearest eq "" || $way < [lindex $nearest 1]} {
            set nearest [list $old $way]
          }
        }
        lassign $nearest old way
        if {[$iterm getInst] eq $ideal_inst} {
          set way 0
        }
        set length [expr {max([um $way], 0.1)}]
        set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
        lappend conn "*I $node $direction *D [[[$iterm getInst] getMaster] getName]"
        lappend caps {*}[wire_tee $old $node $ref:[incr index] $length resistors]
        set total [expr {$total + $length * $wire_capacitance}]
      }
      return [list $ref $total $conn $caps $resistors]
    }
    lassign [pin_place $driver] x y
    set name [spef_name [$net getName]]
    set total 0
    set conn [list "*I [pin_node $driver] O *D [[[$driver getInst] getMaster] getName]"]
    set caps {}
    set resistors {}
    set index 0
    dict for {node iterm} $pins {
      if {$iterm eq $driver} continue
      lassign [pin_place $iterm] load_x load_y
      set way [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$ideal_inst in [list [$iterm getInst] [$driver getInst]]} {
        set way 0
      }
      set length [expr {max([um $way], 0.1)}]
      lappend conn "*I $node I *D [[[$iterm getInst] getMaster] getName]"
      lappend caps {*}[wire_tee [pin_node $driver] $node $name:[incr index] $length resistors]
      set total [expr {$total + $length * $wire_capacitance}]
    }
    return [list $name $total $conn $caps $resistors]
  }

  # a wire as a tee, its capacitance in the middle, which gives the Elmore delay of the distributed wire
  proc wire_tee {from to middle length resistors_name} {
    global wire_resistance wire_capacitance
    upvar 1 $resistors_name resistors
    set half [expr {$length * $wire_resistance / 2}]
    lappend resistors [list $from $middle $half] [list $middle $to $half]
    return [list [list $middle [expr {$length * $wire_capacitance}]]]
  }

  proc read_model {nets} {
    global model_file spef_header corner_libs
    set sections {}
    set refs {}
    foreach net $nets {
      set model [net_model $net]
      if {[llength $model]} {
        lappend sections $model
        lappend refs {*}[regexp -all -inline {\*[0-9]+} [join $model]]
      }
    }
    set handle [open $model_file w]
    puts -nonewline $handle $spef_header
    puts $handle "*NAME_MAP"
    foreach ref [lsort -unique $refs] {
      puts $handle "$ref [spef_mapped $ref]"
    }
    foreach section $sections {
      lassign $section name total conn caps resistors
      puts $handle "\n*D_NET $name $total"
      puts $handle "*CONN"
      puts $handle [join $conn "\n"]
      puts $handle "*CAP"
      set index 0
      foreach cap $caps {
        puts $handle "[incr index] [join $cap]"
      }
      puts $handle "*RES"
      set index 0
      foreach resistor $resistors {
        puts $handle "[incr index] [join $resistor]"
      }
      puts $handle "*END"
    }
    close $handle
    foreach scene [concat [dict keys $corner_libs] shift_fast] {
      read_spef -corner $scene $model_file
    }
  }

  # standing of a net before the patch: its own, or for a new net that of the old pins that it reaches
  # through the patch's gates
  proc net_standing {net} {
    global standing is_new
    if {[dict exists $standing net:[$net getName]]} {
      return [dict get $standing net:[$net getName]]
    }
    set setup ""
    set hold ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set figures {}
      if {[dict exists $standing pin:[$inst getName]/[[$iterm getMTerm] getName]]} {
        lappend figures [dict get $standing pin:[$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[dict exists $is_new $inst] && ![regexp {^SDF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend figures [net_standing [$output getNet]]
          }
        }
      }
      foreach pair $figures {
        lassign $pair new_setup new_hold
        if {$new_setup ne "" && ($setup eq "" || $new_setup < $setup)} {
          set setup $new_setup
        }
        if {$new_hold ne "" && ($hold eq "" || $new_hold < $hold)} {
          set hold $new_hold
        }
      }
    }
    return [list $setup $hold]
  }

  # the nets of a cell against their floors; the notes of the nets that missed before and of every miss
  proc spare_verdict {inst} {
    global setup_margin hold_margin eco_spare_tolerance ideal
    set misses {}
    set notes {}
    set lines {}
    foreach net [model_nets $inst] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [sta::db_to_sta_pin $iterm]
        }
      }
      if {$driver eq ""} continue
      lassign [net_standing $net] base_setup base_hold
      set after [list [pin_slack $driver max slow] [pin_slack $driver min fast]]
      lassign [dict get $ideal $net] ideal_setup ideal_hold
      foreach kind {setup hold} slack $after base [list $base_setup $base_hold] margin [list $setup_margin $hold_margin] \
          without [list $ideal_setup $ideal_hold] {
        if {$slack eq ""} continue
        set floor $margin
        if {$base ne "" && $base < $margin} {
          set floor [expr {($without eq "" ? $base : min($base, $without)) - $eco_spare_tolerance}]
        }
        set shown [expr {$base eq "" ? "new" : [format %.1f $base]}]
        set line [format "%s %s %.1f ps, %s before, %s without its wires, floor %.1f" [$net getName] $kind $slack \
          $shown [expr {$without eq "" ? "none" : [format %.1f $without]}] $floor]
        lappend lines $line
        if {$slack < $floor} {
          lappend misses [list $line [expr {$slack - $floor}]]
        } elseif {$floor < $margin} {
          lappend notes $line
        }
      }
    }
    return [list $misses $notes $lines]
  }

  set ideal_inst ""
  set trial_leaf [dict create]
  foreach inst $new_insts {
    join_leaf $inst
  }
  set all_nets {}
  foreach inst $new_insts {
    lappend all_nets {*}[model_nets $inst]
  }
  foreach key [dict keys $standing net:*] {
    set net [$block findNet [string range $key 4 end]]
    if {$net ne "NULL"} {
      lappend all_nets $net
    }
  }
  read_model [lsort -unique $all_nets]

  # the cells whose nets stand worst first, so that they choose first
  set order {}
  foreach inst $new_insts {
    set worst ""
    foreach net [model_nets $inst] {
      set base [lindex [net_standing $net] 0]
      if {$base ne "" && ($worst eq "" || $base < $worst)} {
        set worst $base
      }
    }
    lappend order [list $inst [expr {$worst eq "" ? 1e9 : $worst}]]
  }
  set checks [open $eco_dir/spare_check.rpt w]
  set refusals 0
  foreach entry [lsort -real -index 1 $order] {
    set inst [lindex $entry 0]
    set planned [lindex [dict get $spare_of $inst] 0]
    set others {}
    foreach spare [dict get $free_spares [[$inst getMaster] getName]] {
      if {$spare eq $planned || [dict exists $taken $spare]} continue
      dict set spare_of $inst [list $spare 0]
      lappend others [list $spare [cell_cost [list $inst]]]
    }
    set candidates [concat [list $planned] [lmap pair [lsort -integer -index 1 $others] {lindex $pair 0}]]

    # the slacks that the cell's nets would have if its own wires cost nothing
    dict set spare_of $inst [list $planned 0]
    join_leaf $inst
    set ideal_inst $inst
    read_model [model_nets $inst]
    set ideal [dict create]
    foreach net [model_nets $inst] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [sta::db_to_sta_pin $iterm]
        }
      }
      dict set ideal $net [expr {$driver eq "" ? {{} {}} : [list [pin_slack $driver max slow] [pin_slack $driver min fast]]}]
    }
    set ideal_inst ""
    set chosen ""
    set refused {}
    set beyond 0
    foreach spare $candidates {
      dict set spare_of $inst [list $spare 0]
      join_leaf $inst
      set gap [middle_gap $inst]
      if {$gap > $reach_dbu} {
        puts $checks [format "%-40s %-14s %.1f um from the middle of its pins, beyond the reach" \
          [$inst getName] [$spare getName] [um $gap]]
        incr beyond
        continue
      }
      read_model [model_nets $inst]
      lassign [spare_verdict $inst] misses notes lines
      foreach line $lines {
        puts $checks [format "%-40s %-14s %s" [$inst getName] [$spare getName] $line]
      }
      if {[llength $misses] == 0} {
        set chosen $spare
        foreach note $notes {
          puts "eco: [$inst getName] on [$spare getName] keeps a net that missed before the patch: $note"
        }
        break
      }
      set worst [lindex [lsort -real -index 1 $misses] 0]
      set line [format "%s refuses %s (%.1f um): %s%s" [$inst getName] [$spare getName] [um $gap] [lindex $worst 0] \
        [expr {[llength $misses] > 1 ? ", [expr {[llength $misses] - 1}] more below their floors" : ""}]]
      lappend refused $line
      puts "eco: $line"
      puts $checks $line
      incr refusals
    }
    if {$chosen eq ""} {
      close $checks
      error "no spare for [$inst getName] ([[$inst getMaster] getName]) lies within $spare_reach um of the\
        middle of its pins and keeps its nets above the margins (setup $setup_margin ps, hold $hold_margin ps):\
        of [llength $candidates] free spares of its master, $beyond lie beyond the reach\
        [expr {[llength $refused] ? "and [llength $refused] miss the margins ([join $refused {; }])" : "and none is left to time"}]"
    }
    dict unset taken $planned
    dict set taken $chosen 1
    puts [format "eco: %s keeps %s, %.1f um from the middle of its pins" [$inst getName] [$chosen getName] \
      [um [middle_gap $inst]]]
  }
  close $checks
  puts "eco: spares timed before they are kept, $refusals refused"

  # the trial leaves go, and the leaves get their extracted wires back
  set leaves [lsort -unique [dict values $trial_leaf]]
  foreach inst [dict keys $trial_leaf] {
    [$inst findITerm CLK] disconnect
  }
  set trial_leaf [dict create]
  read_model $leaves

  # distance of each cell from its first place, for the report
  foreach inst $new_insts {
    lassign [dict get $known $inst] x y
    lassign [spare_center [lindex [dict get $spare_of $inst] 0]] spare_x spare_y
    dict set spare_of $inst [list [lindex [dict get $spare_of $inst] 0] \
      [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
  }

  dict for {key inst} $patch_insts {
    lassign [dict get $spare_of $inst] spare gap
    set name [$inst getName]
    set spare_name [$spare getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    # the tie net and the spare gates are dont_touch, which bars any change of their pins
    regexp {^(spare_[0-9]+)_} $spare_name -> group
    set tie_net [$block findNet ${group}_tie_net]
    $tie_net setDoNotTouch 0
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    $tie_net setDoNotTouch 1
    foreach {pin net} $pins {
      [$spare findITerm $pin] connect $net
    }
    if {[regexp {^SDF} [[$spare getMaster] getName]]} {
      if {![$spare rename $name]} {
        error "cannot give spare $spare_name the name $name"
      }
      dict set renamed $name $spare_name
    }
    dict set patch_insts $key $spare
    if {[dict exists $leaf_gap $spare]} {
      puts [format "eco: %s takes %s, %.1f um from its logic and a leaf together, %.1f um from the leaf" \
        $name $spare_name [um $gap] [um [dict get $leaf_gap $spare]]]
    }
    lappend spares_taken [list $spare_name [[$spare getMaster] getName] $name [um $gap]]
  }
  set new_insts [dict values $patch_insts]
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new $inst 1
  }
  puts "eco: [llength $spares_taken] spares taken:\
    [join [lmap entry $spares_taken {format "%s as %s" [lindex $entry 0] [lindex $entry 2]}] {, }]"
} else {
  foreach inst $new_insts {
    lassign [dict get $known $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  # Every cell of the released database is locked from here on, so that neither legalization nor the
  # repair's own legalization moves it.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# The registers of one bus share the leaf nearest to their middle, so that no skew lies between them
# (the counter's carry runs from its low bits to its high bits in one cycle). Where a bus of four or more
# would load the leaf with more pins than the tree builder gave any leaf of the clock, a copy of the
# leaf's buffer on the same branch drives the bus alone, so that its insertion delay stays that of its
# neighbours.
set groups [dict create]
foreach entry $new_registers {
  lassign $entry name kind source pin
  regsub {\[[0-9]+\]\$.*$} $name {} bus
  regsub {\$.*$} $bus {} bus
  dict lappend groups [list $bus $kind $source $pin] $name
}
set clock_joins {}
set clock_buffers {}
set most_pins [dict create]
dict for {group names} $groups {
  lassign $group bus kind source pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [eco_pin_net $source $pin]
  }
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $names]}]
  set middle_y [expr {$sum_y / [llength $names]}]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set other [$iterm getInst]
      if {[dict exists $is_new $other]} continue
      lassign [$other getLocation] x y
      set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf for $bus under [$root getName]"
  }
  if {![dict exists $most_pins $root]} {
    set most 0
    foreach leaf [clock_leaves $root] {
      set most [expr {max($most, [llength [$leaf getITerms]])}]
    }
    dict set most_pins $root $most
  }
  set over [expr {[llength [$best getITerms]] + [llength $names] > [dict get $most_pins $root]}]
  if {$metal_only && $over} {
    puts "eco: leaf [$best getName] takes [llength $names] registers of $bus beyond the\
      [dict get $most_pins $root] pins of the largest leaf, with no buffer of its own in a metal-only change"
  } elseif {[llength $names] >= 4 && $over} {
    set driver NULL
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_leaf_$index]
    set leaf [odb::dbNet_create $block eco_clock_leaf_net_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $middle_x $middle_y
    $buffer setPlacementStatus PLACED
    dict set is_new $buffer 1
    lappend clock_buffers $buffer
    set best $leaf
  }
  foreach name $names {
    [[$block findInst $name] findITerm CLK] connect $best
  }
  lappend clock_joins [list $bus [llength $names] [$best getName] [um $best_distance] [llength [$best getITerms]]]
}

# scan chains: the predecessor of each scan flop, found back from its scan input through buffers,
# inverters and lockup latches, and each chain's flops from scan_in on
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 1} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return [list flop $inst]
    } elseif {[regexp {^DLL} $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
set successor [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [dict exists $is_new $inst] || [free_spare $inst]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "scan input of [$inst getName] comes from neither a scan flop nor a port"
  }
  dict set successor [join $source] $inst
}
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set key "port scan_in\[$chain\]"
  set length 0
  while {[dict exists $successor $key]} {
    set inst [dict get $successor $key]
    dict set chain_of $inst $chain
    incr length
    set key "flop $inst"
  }
  dict set chain_length $chain $length
}
if {[dict size $chain_of] != [dict size $successor]} {
  error "[expr {[dict size $successor] - [dict size $chain_of]}] scan flops are on no chain from scan_in"
}
puts "eco: chain lengths before: [dict values $chain_length]"

# root of a flop's clock, through buffers, inverters and clock gates
proc flop_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# The new registers of each clock root are strung in pieces of up to six neighbours, each piece in
# order of a path from flop to nearest flop. A piece goes into a chain just ahead of a nearby flop of
# its clock root and takes that flop's scan input, so that a piece changes one released net. Among the
# 400 nearest such flops (a radius of about 25 um) the shortest chain is taken.
set piece_size 6
set roots [dict create]
foreach entry $new_registers {
  set inst [$block findInst [lindex $entry 0]]
  dict lappend roots [flop_clock_root $inst] $inst
}
set scan_joins {}
dict for {root flops} $roots {
  set path [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  while {[llength $left]} {
    set last [lindex $path end]
    set nearest [lindex [lsort -integer -index 1 [lmap flop $left {list $flop [distance $last $flop]}]] 0 0]
    lappend path $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  for {set first 0} {$first < [llength $path]} {incr first $piece_size} {
    set piece [lrange $path $first [expr {$first + $piece_size - 1}]]
    set head [lindex $piece 0]
    set candidates {}
    dict for {flop chain} $chain_of {
      if {[dict exists $is_new $flop]} continue
      lappend candidates [list $flop $chain [distance $head $flop]]
    }
    set chosen {}
    set checked 0
    foreach candidate [lsort -integer -index 2 $candidates] {
      lassign $candidate flop chain gap
      if {[$flop isDoNotTouch] || [flop_clock_root $flop] ne $root} continue
      if {$chosen eq "" || [dict get $chain_length $chain] < [dict get $chain_length [lindex $chosen 1]]} {
        set chosen $candidate
      }
      if {[incr checked] == 400} break
    }
    if {$chosen eq ""} {
      error "no scan flop on the clock of [$head getName]"
    }
    lassign $chosen flop chain gap
    set scan_in [[$flop findITerm SI] getNet]
    foreach inst $piece {
      [$inst findITerm SI] connect $scan_in
      set scan_in [[$inst findITerm QN] getNet]
      # scan enable from the same branch as the flop that follows
      [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
      dict set chain_of $inst $chain
      dict incr chain_length $chain
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    lappend scan_joins [list [llength $piece] [$head getName] $chain [$flop getName] [um $gap]]
  }
}
puts "eco: chain lengths after: [dict values $chain_length]"
set report [open $eco_dir/chains.rpt w]
dict for {chain length} $chain_length {
  puts $report [format "chain %2d: %5d flops" $chain $length]
}
close $report
connect_supplies

# a taken spare left its tie net, so an input that the patch did not connect would float
if {$metal_only} {
  set open_inputs {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_inputs]} {
    error "inputs of taken spares left open: [join $open_inputs {, }]"
  }
}

# Where the patch reads a net of the released design that has little setup slack, the net's driver
# takes its SLVT twin, which has the same footprint, to win back the delay of the added load. A driver
# that cannot (a register, a clock cell, or one already on SLVT) gets one buffer beside it that takes the
# patch's loads, so that the released paths see one small pin and no long branch of wire.
set isolation_buffer BUFx2_ASAP7_75t_R
set isolated {}
set isolation_buffers {}
set tapped_drivers [dict create]
set swapped {}
set critical_taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $patch_nets [$net getName]]} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $is_new [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0 || [dict exists $is_new [$driver getInst]]} continue
  dict set tapped_drivers [$driver getInst] 1
  set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
  if {$slack >= $critical_slack} continue
  if {$metal_only} {
    lappend critical_taps [list [$net getName] [format %.1f $slack] [llength $loads]]
    continue
  }

  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  set twin NULL
  if {![regexp {^(SDF|DFF|DLL|ICG|CKINV)} $master] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    set twin [$db findMaster ${stem}SL]
  }
  if {$twin ne "NULL"} {
    $driver_inst swapMaster $twin
    lappend swapped [list [$driver_inst getName] $master [$twin getName] [format %.1f $slack]]
    continue
  }

  set names {}
  foreach load $loads {
    lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  set index [llength $isolated]
  insert_buffer -load_pins [get_pins $names] -buffer_cell $isolation_buffer \
    -buffer_name eco_isolation_$index -net_name eco_isolation_net_$index
  set buffer NULL
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set box [$driver_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set is_new $buffer 1
  lappend isolation_buffers $buffer
  lappend isolated [list [$net getName] [format %.1f $slack] [llength $loads]]
}
if {$metal_only} {
  puts "eco: [llength $critical_taps] critical nets that the patch reads, left as they are"
} else {
  puts "eco: [llength $swapped] drivers of critical nets that the patch reads on SLVT,\
    [llength $isolated] such nets read through an isolation buffer"
}

# A metal-only change has no repair, since every buffer or resized cell would change the base layers.
if {!$metal_only} {
  # Repair on the patch's own nets: every other net is left as it is, and so is every released cell but
  # the drivers of the nets that the patch reads, which may change to a faster cell of the same footprint
  # where their load has grown.
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $tapped_drivers $inst]} {
      lappend held_insts [sta::db_inst_to_sta $inst]
    }
  }
  foreach buffer [concat $isolation_buffers $clock_buffers] {
    lappend held_insts [sta::db_inst_to_sta $buffer]
  }
  set_dont_touch $held_insts
  set held_nets {}
  set patch_net_names {}
  foreach net [$block getNets] {
    set touched_net 0
    foreach iterm [$net getITerms] {
      if {[dict exists $is_new [$iterm getInst]]} {
        set touched_net 1
        break
      }
    }
    if {!$touched_net && [$net getSigType] eq "SIGNAL"} {
      lappend held_nets [sta::db_net_to_sta $net]
    } elseif {$touched_net} {
      lappend patch_net_names [$net getName]
    }
  }
  set_dont_touch $held_nets
  puts "eco: [llength $patch_net_names] nets open to repair"
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 20.0 -skip_pin_swap -skip_gate_cloning -match_cell_footprint
  repair_timing -hold -hold_margin 10.0
  connect_supplies

  # legalize new and resized cells, then free the released cells again
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# changes against the routed database
set after [cell_state]
set added {}
set resized {}
set moved {}
set removed {}
set touched {}
dict for {name entry} $after {
  lassign $entry master x y orient pins
  set old_name $name
  if {[dict exists $renamed $name]} {
    set old_name [dict get $renamed $name]
  }
  if {![dict exists $before $old_name]} {
    lappend added [list $name $master]
    lappend touched {*}[dict values $pins]
    continue
  }
  lassign [dict get $before $old_name] old_master old_x old_y old_orient old_pins
  if {$master ne $old_master} {
    lappend resized [list $name $old_master $master]
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [list $name [um [expr {$x - $old_x}]] [um [expr {$y - $old_y}]]]
  }
  # a change of threshold keeps the cell's pins where they were, so its nets keep their wires
  regsub {_ASAP7_75t_[A-Z]+$} $master {} stem
  regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_stem
  if {$stem ne $old_stem || $x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
    continue
  }
  foreach {pin net} [concat $pins $old_pins] {
    if {![dict exists $pins $pin] || ![dict exists $old_pins $pin] \
        || [dict get $pins $pin] ne [dict get $old_pins $pin]} {
      lappend touched $net
    }
  }
}
set spare_names [dict values $renamed]
dict for {name entry} $before {
  if {![dict exists $after $name] && $name ni $spare_names} {
    lappend removed [list $name [lindex $entry 0]]
    lappend touched {*}[dict values [lindex $entry 4]]
  }
}
if {$metal_only && [llength $added] + [llength $resized] + [llength $moved] + [llength $removed] > 0} {
  error "a metal-only change left [llength $added] cells added, [llength $resized] resized,\
    [llength $moved] moved and [llength $removed] removed"
}

# A metal-only change ends here. A clock leaf or scan-enable net that only gained pins keeps its wires
# and gets a stub to each new pin, so that its other sinks see the same wire; every other touched net
# loses its wires, and the routing stage routes these alone. A data net that gained a load is routed
# anew, because the router moved the old metal of such a net when it only had to join a stub to it.
if {$metal_only} {
  set pins_before [dict create]
  set pins_after [dict create]
  foreach {state pin_sets} [list $before pins_before $after pins_after] {
    dict for {name entry} $state {
      foreach {pin net} [lindex $entry 4] {
        dict lappend $pin_sets $net [list $name $pin]
      }
    }
  }
  set routing [open $eco_dir/nets.tsv w]
  set stubs 0
  set rerouted {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set old_pins [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set new_pins [expr {[dict exists $pins_after $name] ? [dict get $pins_after $name] : {}}]
    set lost {}
    foreach pin $old_pins {
      if {$pin ni $new_pins} {
        lappend lost $pin
      }
    }
    set gained {}
    foreach pin $new_pins {
      if {$pin ni $old_pins} {
        lappend gained $pin
      }
    }
    set shared_net [expr {[$net getSigType] eq "CLOCK" || [llength [lsearch -all -index 1 $gained SE]] > 0}]
    if {$shared_net && [llength $old_pins] > 0 && [llength $lost] == 0 && [$net getWire] ne "NULL"} {
      foreach pin $gained {
        lassign $pin inst_name pin_name
        if {[dict exists $renamed $inst_name]} {
          set inst_name [dict get $renamed $inst_name]
        }
        puts $routing "stub\t$name\t$inst_name\t$pin_name"
        incr stubs
      }
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $routing "reroute\t$name"
    }
    lappend rerouted $name
  }
  close $routing
  puts "eco: [llength $rerouted] nets to route, $stubs of their pins joined by stubs"

  # A taken spare flop keeps its own name, since a new name would count as a cell removed and one added.
  # The equivalence checks match it to its register by function.
  set registers [open $eco_dir/registers.txt w]
  foreach name $changed_registers {
    set escaped [string map {/ \\/ [ \\[ ] \\]} $name]
    if {[dict exists $renamed $escaped]} {
      set spare_name [dict get $renamed $escaped]
      if {![[$block findInst $escaped] rename $spare_name]} {
        error "cannot give $escaped its spare name $spare_name back"
      }
      puts "eco: $spare_name keeps its name as $name"
      puts $registers [list $spare_name $name]
    } elseif {[$block findInst $name] ne "NULL"} {
      puts $registers [list $name $name]
    } else {
      error "no register $name in the database"
    }
  }
  close $registers
  save_stage eco_edit
} else {

# wires of every net whose pins changed or moved
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
route_details $eco_dir/drc.rpt
check_antennas -report_file $eco_dir/antenna_routed.rpt

save_stage eco

# timing on extracted wires, after the database is written
read_extraction $eco_dir/pimd.spef
slack_tables $eco_dir/slack_after.rpt
set output_stage_after [output_stage_slack]
puts "eco: output stage setup slack $output_stage_before ps before, $output_stage_after ps after"
}

# list of changes
set report [open $eco_dir/changes.rpt w]
foreach entry $added {
  puts $report "added    [join $entry]"
}
foreach entry $resized {
  puts $report "resized  [join $entry]"
}
foreach entry $moved {
  lassign $entry name dx dy
  puts $report [format "moved    %s %.3f %.3f" $name $dx $dy]
}
foreach entry $removed {
  puts $report "removed  [join $entry]"
}
foreach entry $spares_taken {
  puts $report [format "spare    %s %s as %s, %.1f um from its first place" {*}$entry]
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
foreach entry $clock_joins {
  puts $report [format "clock    %s %d registers on %s %.1f um from their middle, %d pins" {*}$entry]
}
foreach entry $isolated {
  puts $report [format "isolated %s slack %s ps, %d patch loads" {*}$entry]
}
foreach entry $swapped {
  puts $report [format "swapped  %s %s to %s, slack %s ps" {*}$entry]
}
foreach entry $critical_taps {
  puts $report [format "critical %s slack %s ps, %d patch loads" {*}$entry]
}
foreach line $tree_reads {
  puts $report "tree     $line"
}
foreach entry $scan_joins {
  puts $report [format "scan     %d from %s into chain %d before %s, %.1f um" {*}$entry]
}
puts $report "chains   [dict values $chain_length]"
if {!$metal_only} {
  puts $report "output   setup slack $output_stage_before ps before, $output_stage_after ps after"
}
close $report
set summary [format "%d cells added, %d resized, %d moved, %d removed" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed]]
if {$metal_only} {
  append summary ", [llength $spares_taken] spares taken"
}
puts [format "eco: %s, %d nets rerouted, %d s" $summary [llength $rerouted] [expr {[clock seconds] - $start}]]
