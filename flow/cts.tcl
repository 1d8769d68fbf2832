source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners
set shift_sdc $::env(PIMD_SHIFT_SDC)
read_db $out_dir/place/pimd.odb
set_wires
bar_cells
set_mode func
read_timing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# instance names keep the escaped hierarchy of the netlist
proc find_inst {path} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $path]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $path]
  }
  if {$inst eq "NULL"} {
    error "no instance $path"
  }
  return $inst
}

proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc set_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  $inst swapMaster $master
}

proc place_beside {inst anchor dx dy} {
  lassign [$anchor getLocation] x y
  $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
  $inst setPlacementStatus PLACED
}

# moves every load of net but keep behind a new buffer placed at the driver
proc split_loads {net keep cell name} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $keep} {
      lappend pins [sta_pin $iterm]
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  set made [insert_buffer -buffer_cell $cell -net [get_full_name [sta::db_net_to_sta $net]] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net]
  set buffer [sta::sta_to_db_inst $made]
  place_beside $buffer [driver_inst $keep] 0.0 -0.27
  return $buffer
}

proc input_loads {net {except {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $except $iterm] < 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# arrival of the rising edge at a pin, midway between early and late, at the slow corner
proc arrival {pin clock} {
  sta::with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# clock sinks: register clock pins of a clock, without the dividers, and SRAM clock pins
proc sink_pins {clock} {
  global dividers
  set skip [lmap divider $dividers { $divider findITerm CLK }]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $skip [sta::sta_to_db_pin $pin]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_time {pins clock} {
  set times [lmap pin $pins { arrival $pin $clock }]
  set times [lsearch -all -inline -not -exact $times ""]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc max_time {pins clock} {
  set times [lmap pin $pins { arrival $pin $clock }]
  return [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $times ""]]
}

proc mean_arrival {clock} {
  return [mean_time [sink_pins $clock] $clock]
}

proc max_arrival {clock} {
  return [max_time [sink_pins $clock] $clock]
}

proc remove_buffer {buffer} {
  set output [[$buffer findITerm Y] getNet]
  move_pins [input_loads $output] [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Puts a buffer between net and the given loads, of the pad cell whose time by measure comes nearest to
# target, or none if none comes nearer than the time without it. Returns the buffer or "".
proc pad_once {net iterms measure target name} {
  global pad_cells
  set before [{*}$measure]
  set pins [lmap iterm $iterms { sta_pin $iterm }]
  set made [insert_buffer -buffer_cell [lindex $pad_cells 0] -net [get_full_name [sta::db_net_to_sta $net]] \
    -load_pins $pins -buffer_name $name -net_name ${name}_net]
  set buffer [sta::sta_to_db_inst $made]
  set best ""
  set best_gap [expr {abs($before - $target)}]
  foreach cell $pad_cells {
    set_master $buffer $cell
    estimate_parasitics -placement
    set gap [expr {abs([{*}$measure] - $target)}]
    if {$gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    remove_buffer $buffer
    estimate_parasitics -placement
    return ""
  }
  set_master $buffer $best
  estimate_parasitics -placement
  return $buffer
}

# Chains pad buffers between net and its loads, but those in except, until measure reaches target.
proc pad_net {net except measure target name} {
  global hand_made
  set start [{*}$measure]
  set count 0
  set iterms [input_loads $net $except]
  while {[{*}$measure] < $target} {
    set buffer [pad_once $net $iterms $measure $target $name]
    if {$buffer eq ""} break
    lappend hand_made $buffer
    incr count
    set net [[$buffer findITerm Y] getNet]
    set iterms [input_loads $net]
  }
  set time [{*}$measure]
  puts [format "%-14s %2d buffers, %.1f -> %.1f ps, target %.1f" $name $count $start $time $target]
  return $time
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# buffers of the tree below net that drive sinks, with those sinks
proc tree_leaves {net {except {}}} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![is_tree_cell $inst] || [lsearch -exact $except $inst] >= 0} continue
        set out [output_net $inst]
        if {$out eq "NULL"} continue
        set sinks {}
        foreach load [input_loads $out] {
          if {![is_tree_cell [$load getInst]]} {
            lappend sinks $load
          }
        }
        if {[llength $sinks] > 0 && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend leaves [list $inst $sinks]
        }
        lappend next $out
      }
    }
    set queue $next
  }
  return $leaves
}

# Each leaf whose registers are clocked before floor on average gets a pad buffer ahead of them, unless it
# would clock one of them after ceiling.
proc raise_leaves {clock root except floor ceiling} {
  global hand_made
  set raised 0
  foreach leaf [tree_leaves $root $except] {
    lassign $leaf inst sinks
    set pins [lmap iterm $sinks { sta_pin $iterm }]
    if {[lsearch -exact [lmap pin $pins { arrival $pin $clock }] ""] >= 0} continue
    if {[mean_time $pins $clock] >= $floor} continue
    set buffer [pad_once [output_net $inst] $sinks [list mean_time $pins $clock] [expr {$floor + 3.0}] \
      ${clock}_leaf]
    if {$buffer eq ""} continue
    if {[max_time $pins $clock] > $ceiling} {
      remove_buffer $buffer
      estimate_parasitics -placement
      continue
    }
    lappend hand_made $buffer
    incr raised
  }
  puts [format "%-9s %d leaves raised, arrival to %.1f ps, mean %.1f ps" $clock $raised [max_arrival $clock] \
    [mean_arrival $clock]]
}

# marks every cell of the clock network below roots dont_touch
proc keep_clock_network {roots} {
  global hand_made
  set cells $hand_made
  set queue $roots
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} continue
        lappend cells $inst
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set queue $next
  }
  set cells [lsort -unique $cells]
  foreach inst $cells {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
  return [llength $cells]
}

proc clock_buffer {name master input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net may not share its instance's name in the written netlist
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# port buffers
# The ports leave placement bare, and sign-off asks for a buffer at every port that switches.
buffer_ports -inputs -outputs

# The nets between the ports and their buffers stay as they are. Setup repair at the route stage had
# hung a gate straight on tx_out_ready beside its hold buffers (run s41), which the sign-off's rule of a
# buffer at every port fails.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk aclk orx_clk}} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "$port_nets port nets kept"

# divided clock roots
# Each divided clock runs from core_clk through its divider flop, an inverter (the flop has QN only) and
# its mux. The three are made LVT, placed together and freed of their data loads, which keeps the
# divided trees within their insertion delay.
set hand_made {}
set dividers {}
set split_buffers {}
foreach clock {train solve} {
  set mux [find_inst u_clkrst/u_${clock}_mux/u_mux]

  # back from the mux to the divider, dropping the buffers that placement put on the way
  set chain {}
  set inst [driver_inst [$mux findITerm A1]]
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set previous [driver_inst [$inst findITerm A]]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      remove_buffer $inst
    } else {
      set chain [linsert $chain 0 $inst]
    }
    set inst $previous
  }
  set divider $inst
  if {[llength $chain] % 2 == 0} {
    error "[$divider getName] does not reach [$mux getName] through an odd number of inverters"
  }

  # the mux goes part of the way from the pin towards the middle of its registers, where the tree starts
  if {[dict get $divided_root_share $clock] > 0} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [input_loads [[$mux findITerm Y] getNet]] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
    set share [dict get $divided_root_share $clock]
    set x [expr {round($pin_x + $share * ($sum_x / $count - $pin_x))}]
    set y [expr {round($pin_y - [dbu 3.0] + $share * ($sum_y / $count - $pin_y))}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
  }
  set_master $divider $divider_flop
  place_beside $divider $mux [expr {-1.62 - 0.54 * [llength $chain]}] 0.27
  set next [$divider findITerm QN]
  set offset [expr {-0.54 * [llength $chain]}]
  foreach inverter $chain {
    set_master $inverter $divider_inverter
    place_beside $inverter $mux $offset 0.0
    lappend split_buffers [split_loads [$next getNet] [$inverter findITerm A] $data_split_buffer ${clock}_div_data]
    set next [$inverter findITerm Y]
    set offset [expr {$offset + 0.54}]
    lappend hand_made $inverter
  }
  lappend split_buffers [split_loads [$next getNet] [$mux findITerm A1] $data_split_buffer ${clock}_div_phase]
  lappend dividers $divider
  lappend hand_made $divider
}
foreach clock {train solve aclk orx} {
  set mux [find_inst u_clkrst/u_${clock}_mux/u_mux]
  set_master $mux $clock_mux
  lappend hand_made $mux
}

# clock gates with many registers are split into copies by location, so that each copy drives a
# subtree no deeper than the ungated registers of its clock
proc split_by_location {iterms parts} {
  if {$parts < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set low [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks [input_loads $gclk]
  set parts [expr {([llength $sinks] + $clock_gate_sinks - 1) / $clock_gate_sinks}]
  if {$parts < 2} continue
  set groups [split_by_location $sinks $parts]
  place_at_centre $inst [lindex $groups 0]
  for {set part 1} {$part < $parts} {incr part} {
    set name [$inst getName]_copy$part
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_pins [lindex $groups $part] $net
    place_at_centre $copy [lindex $groups $part]
  }
  puts "[$inst getName]: [llength $sinks] registers on $parts copies"
}

# clock gates, sized up so that their branches are no deeper than the rest of the core_clk tree
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_master $inst $clock_gate
    lappend hand_made $inst
  }
}
connect_supplies
detailed_placement

# pins that the tree builder must not see
# The SRAMs would get a tree of their own, clocked well ahead of their registers. The scan legs of the
# muxes would hang the divided trees on the core_clk tree, which then balances them for shift alone, and
# the dividers would be clocked as late as any register. All are joined again once the trees stand.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
set mux_legs {}
foreach clock {train solve aclk orx} {
  set leg [[find_inst u_clkrst/u_${clock}_mux/u_mux] findITerm B1]
  dict set mux_legs $clock $leg
  $leg disconnect
}
foreach divider $dividers {
  [$divider findITerm CLK] disconnect
}
puts "[llength $macro_clocks] SRAM clock pins taken off the tree"
foreach inst $hand_made {
  set_dont_touch [sta::db_inst_to_sta $inst]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
estimate_parasitics -placement
foreach inst $hand_made {
  unset_dont_touch [sta::db_inst_to_sta $inst]
}

# dividers on the pin, through a tap beside it where they stand far from it
set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set divider_clock $port_net
set early_cells {}
if {[tcl::mathfunc::max {*}[dict values $divided_root_share]] > 0} {
  set tap [clock_buffer clock_tap $clock_tap_buffer $port_net]
  $tap setLocation $port_x [expr {$port_y - [dbu 3.0]}]
  $tap setPlacementStatus PLACED
  set divider_clock [[$tap findITerm Y] getNet]
  lappend hand_made $tap
  lappend early_cells $tap
}
foreach divider $dividers {
  [$divider findITerm CLK] connect $divider_clock
}

# scan legs of the aclk and orx_clk muxes on a buffer of their own beside the pin, so that their
# registers are clocked nearly alike in both modes
set scan_port [clock_buffer clock_scan_port $clock_pad_buffer $port_net]
$scan_port setLocation [expr {$port_x + [dbu 1.0]}] [expr {$port_y - [dbu 3.0]}]
$scan_port setPlacementStatus PLACED
foreach clock {aclk orx} {
  [dict get $mux_legs $clock] connect [[$scan_port findITerm Y] getNet]
}
lappend hand_made $scan_port
estimate_parasitics -placement

# scan legs of the divided clocks on a buffer of their own, padded once the trees stand
set leg_buffer [clock_buffer clock_scan_leg $clock_pad_buffer $port_net]
set leg_net [[$leg_buffer findITerm Y] getNet]
place_beside $leg_buffer $scan_port 1.0 0.0
foreach clock {train solve} {
  [dict get $mux_legs $clock] connect $leg_net
}
lappend hand_made $leg_buffer
estimate_parasitics -placement

# insertion delay matching
# core_clk, aclk and orx_clk reach their registers sooner than the divided clocks, which pass the
# divider. Buffers at the root of the core_clk tree bring its latest register to the target, and buffers
# at its early leaves bring those up to the floor, since every core_clk register that talks to a divided
# clock must be clocked within reach of it. aclk and orx_clk then follow core_clk at their roots.
lappend early_cells $scan_port $leg_buffer
set early [lmap cell $early_cells { $cell findITerm A }]
foreach divider $dividers {
  if {[[$divider findITerm CLK] getNet] eq $port_net} {
    lappend early [$divider findITerm CLK]
  }
}
pad_net $port_net $early {max_arrival core_clk} $core_arrival_max core_clk_pad
set core_leaves_except $early_cells
raise_leaves core_clk $port_net $core_leaves_except $core_arrival_floor $core_arrival_max
set core_mean [mean_arrival core_clk]
foreach {clock port} {aclk aclk orx_clk orx} {
  set mux [find_inst u_clkrst/u_${port}_mux/u_mux]
  pad_net [[$mux findITerm Y] getNet] {} [list mean_arrival $clock] $core_mean ${clock}_pad
}

# SRAM clock trees
# The SRAMs of each divided clock get a small tree of their own, fed from the root of the register tree
# and brought by buffers at its root to the mean arrival of the registers.
set sram_roots {}
foreach {clock port} {train_clk train solve_clk solve} {
  set mux [find_inst u_clkrst/u_${port}_mux/u_mux]
  set root [clock_buffer sram_$clock $sram_clock_buffer [[$mux findITerm Y] getNet]]
  place_beside $root $mux 0.0 0.54
  lappend hand_made $root
  foreach entry $macro_clocks {
    lassign $entry iterm root_net
    set pin_clock [expr {[[$iterm getMTerm] getName] eq "rclk" ? "solve_clk" : "train_clk"}]
    if {$pin_clock eq $clock} {
      $iterm connect [[$root findITerm Y] getNet]
    }
  }
  dict set sram_roots $clock $root
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_max_slew \
  -clk_nets [lmap root [dict values $sram_roots] { [$root findITerm Y] getNet }]
estimate_parasitics -placement
dict for {clock root} $sram_roots {
  set pins {}
  foreach entry $macro_clocks {
    set pin [sta_pin [lindex $entry 0]]
    if {[arrival $pin $clock] ne ""} {
      lappend pins $pin
    }
  }
  pad_net [[$root findITerm Y] getNet] {} [list mean_time $pins $clock] [mean_arrival $clock] sram_${clock}_pad
}

# shift clocking
# In scan shift the divided trees hang on their scan legs. The legs are padded so that the divided
# clocks then reach their registers with core_clk, as every register is on one shift clock.
set train_mux [find_inst u_clkrst/u_train_mux/u_mux]
set leg_target [expr {[arrival [sta_pin [$train_mux findITerm A1]] core_clk] \
  - [mean_arrival train_clk] + [mean_arrival core_clk]}]
pad_net $leg_net {} [list arrival [sta_pin [dict get $mux_legs train]] core_clk] $leg_target scan_leg_pad

# The dividers are clocked well ahead of the registers that follow them in the scan chains, so the
# scan input behind each divider gets a delay chain. The functional constraints hold scan_en low and
# leave these paths out, so hold repair does not see them.
proc scan_hold_gap {pins} {
  set worst ""
  foreach pin $pins {
    sta::with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    regexp {\(core_clk \^\) r (\S+) f (\S+)} $text -> rise fall
    set data ""
    foreach times [list $rise $fall] {
      set early [lindex [split $times :] 0]
      if {[string is double -strict $early] && ($data eq "" || $early < $data)} {
        set data $early
      }
    }
    set clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == 1"]
    sta::with_output_to_variable text { report_arrival -scene fast -digits 3 $clock_pin }
    regexp {\(core_clk \^\) r [^:]+:(\S+)} $text -> late
    set gap [expr {$data - $late}]
    if {$worst eq "" || $gap < $worst} {
      set worst $gap
    }
  }
  return $worst
}

foreach divider $dividers {
  set net [[$divider findITerm QN] getNet]
  set scan_inputs {}
  foreach iterm [input_loads $net] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach load [input_loads [output_net [$iterm getInst]]] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend scan_inputs $load
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $iterm
    }
  }
  if {[llength $scan_inputs] == 0} continue
  set pins [lmap iterm $scan_inputs { sta_pin $iterm }]
  set feed [[lindex $scan_inputs 0] getNet]
  pad_net $feed [lsearch -all -inline -not -exact [input_loads $feed] [lindex $scan_inputs 0]] \
    [list scan_hold_gap $pins] $scan_hold_margin scan_hold_pad
}

connect_supplies
detailed_placement
estimate_parasitics -placement
file mkdir $out_dir/cts
set report [open $out_dir/cts/tree.rpt w]
foreach clock {core_clk train_clk solve_clk aclk orx_clk} {
  set pins [sink_pins $clock]
  set times [lsort -real [lsearch -all -inline -not -exact [lmap pin $pins { arrival $pin $clock }] ""]]
  set line [format "%-9s %5d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [lindex $times 0] [lindex $times end] [mean_time $pins $clock]]
  puts $line
  puts $report $line
}
close $report

# the clock network stays as it is through the repairs
# The buffers that keep the data loads off the dividers' outputs are kept too. Setup repair had removed
# the train_clk one and hung a remapped gate on the net into the mux, which slowed every train_clk
# register by 15 ps (run s35).
foreach buffer $split_buffers {
  if {$buffer ne ""} {
    lappend hand_made $buffer
  }
}
set roots [list $port_net [[$block findBTerm aclk] getNet] [[$block findBTerm orx_clk] getNet]]
foreach clock {train solve} {
  lappend roots [[[find_inst u_clkrst/u_${clock}_mux/u_mux] findITerm Y] getNet]
}
puts "[keep_clock_network $roots] clock network cells kept"

# timing against the tree
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_table $out_dir/cts/slack_tree.rpt
report_clock_pairs $out_dir/cts/clock_pairs_tree.rpt
report_unit_slack $out_dir/cts/unit_slack_tree.rpt
# Setup repair changes only the cells of failing paths: sized all together before routing, most of the
# cells that it swapped to another threshold voltage or upsized lay on paths that met.
repair_timing -setup -setup_margin $cts_setup_margin -few_cells
# The functional constraints hold scan_en low, so scan shift is timed as a mode of its own for hold.
add_shift_mode
repair_timing -hold -hold_margin $cts_hold_margin
# hold buffers on the scan_en tree can leave slow edges at the scan enables
# Under the case analysis of scan_en its tree gets no wire estimates, and repair_design sees no slew on
# it, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
connect_supplies
detailed_placement
check_placement
estimate_parasitics -placement

slack_table $out_dir/cts/slack.rpt
report_clock_pairs $out_dir/cts/clock_pairs.rpt
report_design_area
report_design_area > $out_dir/cts/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts/limits.rpt
save_stage cts
