source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap
set block [ord::get_db_block]
set db [ord::get_db]

# the injector's region, kept in the database for the placement stage
if {[llength $injector_region] > 0} {
  source [file join [file dirname [info script]] injector_region.tcl]
}

# rough placement for the chain order
global_placement -density $stitch_density

# clock tree of each scan flop, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
foreach root [dict keys $domains] {
  puts [format "clock tree %-40s %6d scan flops" $root [llength [dict get $domains $root]]]
}

# Every chain ends on the tree of the scan_end_clock port, because the functional constraints time
# scan_out against that clock. A chain may start on one other tree, behind a lockup latch.
set end_root [[[$block findBTerm $scan_end_clock] getNet] getName]
if {![dict exists $domains $end_root] || [llength [dict get $domains $end_root]] < $scan_chains} {
  error "fewer than $scan_chains scan flops on the $scan_end_clock tree"
}
set others [lsearch -all -inline -not -exact [dict keys $domains] $end_root]
if {[llength $others] > $scan_chains} {
  error "[llength $others] clock trees besides $scan_end_clock for $scan_chains chains"
}

proc serpentine {flops stripes across along} {
  set flops [lsort -integer -index $across $flops]
  set per_stripe [expr {int(ceil(double([llength $flops]) / $stripes))}]
  set order {}
  for {set s 0} {$s < $stripes} {incr s} {
    set stripe [lrange $flops [expr {$s * $per_stripe}] [expr {($s + 1) * $per_stripe - 1}]]
    set direction [expr {$s % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index $along $stripe]
  }
  return $order
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set k 0} {$k < $parts} {incr k} {
    set first [expr {$k * $count / $parts}]
    set last [expr {($k + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# chains for each other tree, so that its share of a chain is as short as it can be
set share [dict create]
foreach root $others {
  dict set share $root 1
}
while {[llength $others] > 0 && [tcl::mathop::+ {*}[dict values $share]] < $scan_chains} {
  set widest [lindex $others 0]
  foreach root $others {
    if {[llength [dict get $domains $root]] / double([dict get $share $root]) >
        [llength [dict get $domains $widest]] / double([dict get $share $widest])} {
      set widest $root
    }
  }
  dict incr share $widest
}

set heads {}
foreach root $others {
  set flops [serpentine [dict get $domains $root] [dict get $share $root] 2 1]
  foreach piece [split_even $flops [dict get $share $root]] {
    lappend heads [list $root $piece]
  }
}
while {[llength $heads] < $scan_chains} {
  lappend heads [list $end_root {}]
}

# end tree flops to the shortest chains, then in columns to the chains ordered by where their heads end
set tail_sizes [lrepeat $scan_chains 1]
set spare [expr {[llength [dict get $domains $end_root]] - $scan_chains}]
for {set n 0} {$n < $spare} {incr n} {
  set shortest 0
  for {set k 1} {$k < $scan_chains} {incr k} {
    set length [expr {[llength [lindex $heads $k 1]] + [lindex $tail_sizes $k]}]
    set best [expr {[llength [lindex $heads $shortest 1]] + [lindex $tail_sizes $shortest]}]
    if {$length < $best} {
      set shortest $k
    }
  }
  lset tail_sizes $shortest [expr {[lindex $tail_sizes $shortest] + 1}]
}
set by_position {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set head [lindex $heads $k 1]
  set x [expr {[llength $head] > 0 ? [lindex $head end 1] : 0}]
  lappend by_position [list $k $x]
}
set tail_order [serpentine [dict get $domains $end_root] $scan_chains 1 2]
set chains [lrepeat $scan_chains {}]
set next 0
foreach entry [lsort -integer -index 1 $by_position] {
  set k [lindex $entry 0]
  set size [lindex $tail_sizes $k]
  set tail [lrange $tail_order $next [expr {$next + $size - 1}]]
  incr next $size
  set chain {}
  foreach flop [lindex $heads $k 1] {
    lappend chain [list {*}$flop [lindex $heads $k 0]]
  }
  foreach flop $tail {
    lappend chain [list {*}$flop $end_root]
  }
  lset chains $k $chain
}

proc is_first_stage {inst} {
  return [regexp {(^|[./])stage1([^0-9A-Za-z]|$)} [$inst getName]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set sources {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sources [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $sources {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

# stitch
set lockups 0
file mkdir $out_dir/scan_stitch
set report [open $out_dir/scan_stitch/chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  # a synchronizer's first stage never ends a chain or feeds a lockup latch, so it is swapped with an
  # earlier flop of its tree
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {![is_first_stage [lindex $flop 0]] || ($next ne "" && [lindex $next 3] eq [lindex $flop 3])} continue
    for {set k [expr {$index - 1}]} {$k >= 0} {incr k -1} {
      set candidate [lindex $flops $k]
      if {[lindex $candidate 3] ne [lindex $flop 3]} break
      if {![is_first_stage [lindex $candidate 0]]} {
        lset flops $k $flop
        lset flops $index $candidate
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous_root ""
  set previous_inst NULL
  set trees 1
  foreach flop $flops {
    lassign $flop inst x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      # lockup latch, open in the low phase of the launching clock
      set vt [lindex [split [[$previous_inst getMaster] getName] _] end]
      set latch [odb::dbInst_create $block [$db findMaster ${lockup_cell}_ASAP7_75t_$vt] "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      incr trees
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
  }

  # the scan output takes the last QN in place of the tie
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL"} {
    remove_dead_driver $tie_net
  }

  puts $report [format "chain %2d: %5d flops, %d clock trees, from %s to %s" $chain [llength $flops] $trees \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report
puts "$lockups lockup latches"

connect_supplies
save_stage scan_stitch
