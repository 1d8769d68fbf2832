source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}
set start [clock seconds]
set def_file $::env(PIMD_ECO_DEF)
set nets_file $::env(PIMD_ECO_NETS)
set held_layers {V7 M8 V8 M9}
if {[info exists ::env(PIMD_ECO_HELD_LAYERS)] && $::env(PIMD_ECO_HELD_LAYERS) ne ""} {
  set held_layers $::env(PIMD_ECO_HELD_LAYERS)
}
set low_layers $signal_layers
if {[info exists ::env(PIMD_ECO_SIGNAL_LAYERS)] && $::env(PIMD_ECO_SIGNAL_LAYERS) ne ""} {
  set low_layers $::env(PIMD_ECO_SIGNAL_LAYERS)
}
set stage eco
set stage_dir $out_dir/$stage
file mkdir $stage_dir

# The session starts from the DEF: a session opened from the .odb crashed once its nets carried
# special wires.
read_kit
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# nets of the change
set reroute {}
set stubs {}
set handle [open $nets_file]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} continue
  lassign $fields kind name inst_name pin
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "$nets_file: $name is no regular net of the design"
  }
  if {$kind eq "reroute" && [llength $fields] == 2} {
    lappend reroute $net
  } elseif {$kind eq "stub" && [llength $fields] == 4} {
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "$nets_file: $inst_name/$pin is not on $name"
    }
    if {[$net getWire] eq "NULL"} {
      error "$nets_file: $name has no wiring for a stub to join"
    }
    lappend stubs [list $net $iterm]
  } else {
    error "$nets_file: cannot read '$line'"
  }
}
close $handle
set target_names {}
foreach net $reroute {
  dict set target_names [$net getName] reroute
  if {[$net getWire] ne "NULL"} {
    puts "eco route: [$net getName] still had wiring, removed"
    odb::dbWire_destroy [$net getWire]
  }
}
foreach stub $stubs {
  dict set target_names [[lindex $stub 0] getName] stub
}
puts "eco route: [llength $reroute] nets to reroute, [llength $stubs] stubs"

# held nets
# Every net but those of the change becomes special for the router, with a copy of its wiring as special
# wires, which the router keeps as they are (FIXED wires and dont_touch do not stop it from moving them).
# The net's own wiring is detached meanwhile, because the router's closing check takes each via and its
# copy for a cut short. A stub's net stays a regular net with its wiring, which the router loads as it
# is and joins the new pin to.
proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}
proc moved {box x y} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}
proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set detached {}
set holding {}
proc hold_wiring {net} {
  global shape shapes detached holding
  $net setSpecial
  dict set holding $net 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] {*}[box_of $shape] NONE
    }
  }
  $wire detach
  dict set detached $net $wire
}
proc release_wiring {net} {
  global detached holding
  dict unset holding $net
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[dict exists $detached $net]} {
    [dict get $detached $net] attach $net
    dict unset detached $net
  }
  $net clearSpecial
}

# metal of a net's wiring by layer, vias included, and its patches apart
proc wiring_boxes {net} {
  global shape shapes
  set boxes {}
  set patches {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict lappend boxes [[$box getTechLayer] getName] [moved [box_of $box] {*}[$shape getViaXY]]
      }
    } elseif {[$shapes isPatch]} {
      dict lappend patches [[$shape getTechLayer] getName] [box_of $shape]
    } else {
      dict lappend boxes [[$shape getTechLayer] getName] [box_of $shape]
    }
  }
  return [list $boxes $patches]
}
proc joined {metal patches} {
  dict for {layer boxes} $patches {
    dict lappend metal $layer {*}$boxes
  }
  return $metal
}

set stub_nets [lsort -unique [lmap stub $stubs {lindex $stub 0}]]
set routed [concat $reroute $stub_nets]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} continue
  hold_wiring $net
  incr held
}
set old_boxes {}
set old_length {}
foreach net $stub_nets {
  dict set old_boxes $net [wiring_boxes $net]
  dict set old_length $net [[$net getWire] getLength]
}
puts "eco route: $held nets held as special"

# routing
# The nets of the change are routed in groups, each with the others held: the nets of clock stubs on the
# clock layers, since the global router takes a net for a clock by its timing, which this session has
# not; then the other nets on the low signal layers (PIMD_ECO_SIGNAL_LAYERS); last the nets of stubs
# with wiring above those, which the router would route anew there, on all signal layers.
proc route_group {nets layers name} {
  global routed signal_layers route_adjustment stage_dir
  set others {}
  foreach net $routed {
    if {$net ni $nets && ![$net isSpecial]} {
      hold_wiring $net
      lappend others $net
    }
  }
  set_routing_layers -signal [join $layers -]
  set_global_routing_layer_adjustment [join $layers -] $route_adjustment
  global_route -congestion_report_file $stage_dir/congestion_$name.rpt -verbose
  # route_details takes its layers from signal_layers
  set kept $signal_layers
  set signal_layers $layers
  route_details $stage_dir/drc_$name.rpt
  set signal_layers $kept
  foreach net $others {
    release_wiring $net
  }
  foreach net $nets {
    hold_wiring $net
  }
  return [detailed_route_num_drvs]
}
proc top_level {net} {
  global shape shapes
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
set low_top [[$tech findLayer [lindex $low_layers 1]] getRoutingLevel]
set groups [dict create clock {} low {} high {}]
foreach net $routed {
  if {$net in $stub_nets && [$net getSigType] eq "CLOCK"} {
    dict lappend groups clock $net
  } elseif {[top_level $net] <= $low_top} {
    dict lappend groups low $net
  } else {
    dict lappend groups high $net
  }
}
set violations 0
foreach {name layers} [list clock $clock_layers low $low_layers high $signal_layers] {
  set nets [dict get $groups $name]
  if {[llength $nets] == 0} continue
  puts "eco route: [llength $nets] nets routed on [join $layers -]"
  incr violations [route_group $nets $layers $name]
}

# held nets back to their own wiring
foreach net [dict keys $holding] {
  release_wiring $net
}
if {[dict size $detached]} {
  error "[dict size $detached] wires left detached"
}

# new wiring
set new_length {}
# a net that the change left with its driver alone keeps no wiring
set emptied {}
foreach net $reroute {
  set wire [$net getWire]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {$wire ne "NULL"} {
      error "the router wired [$net getName], which has a single pin"
    }
    lappend emptied [$net getName]
    dict set new_length [$net getName] 0
    continue
  }
  if {$wire eq "NULL"} {
    error "the router left [$net getName] without wiring"
  }
  dict set new_length [$net getName] [$wire getLength]
}
if {[llength $emptied]} {
  puts "eco route: [llength $emptied] nets left with one pin and no wiring: [join $emptied]"
}
foreach net $stub_nets {
  dict set new_length [$net getName] [expr {[[$net getWire] getLength] - [dict get $old_length $net]}]
}

# The router may drop a minimum-area patch of a stub's net where the stub joins it. Such patches are put
# back, so that the old metal stays whole.
proc uncovered {box cutters} {
  set pieces [list $box]
  foreach cutter $cutters {
    lassign $cutter cx0 cy0 cx1 cy1
    set left {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend left $piece
        continue
      }
      if {$x0 < $cx0} {
        lappend left [list $x0 $y0 $cx0 $y1]
      }
      if {$cx1 < $x1} {
        lappend left [list $cx1 $y0 $x1 $y1]
      }
      set mx0 [expr {max($x0, $cx0)}]
      set mx1 [expr {min($x1, $cx1)}]
      if {$y0 < $cy0} {
        lappend left [list $mx0 $y0 $mx1 $cy0]
      }
      if {$cy1 < $y1} {
        lappend left [list $mx0 $cy1 $mx1 $y1]
      }
    }
    set pieces $left
    if {[llength $pieces] == 0} {
      break
    }
  }
  return $pieces
}
proc lost_boxes {old new} {
  set lost {}
  dict for {layer boxes} $old {
    set cutters [expr {[dict exists $new $layer] ? [dict get $new $layer] : {}}]
    foreach box $boxes {
      if {[llength [uncovered $box $cutters]]} {
        lappend lost [list $layer $box]
      }
    }
  }
  return $lost
}
set restored 0
foreach net $stub_nets {
  lassign [dict get $old_boxes $net] old_metal old_patches
  lassign [wiring_boxes $net] metal patches
  set lost [lost_boxes $old_patches [joined $metal $patches]]
  if {[llength $lost] == 0} continue
  set encoder [odb::new_dbWireEncoder]
  $encoder append [$net getWire]
  foreach entry $lost {
    lassign $entry layer box
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    incr restored
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
puts "eco route: $restored patches of stub nets put back"

# final checks
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
file delete $stage_dir/check_drc.rpt
drt::check_drc -output_file $stage_dir/check_drc.rpt
set markers 0
if {[file exists $stage_dir/check_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $stage_dir/check_drc.rpt]]]
}
puts "eco route: $antennas antenna violations, $markers routing markers"

# opens on the nets of the change: pins joined by metal alone, each pin taken as its bounding box on
# its own layers
proc root {parents node} {
  while {[dict get $parents $node] != $node} {
    set node [dict get $parents $node]
  }
  return $node
}
proc open_pins {net} {
  global shape shapes
  set nodes {}
  set group 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
  }
  while {$wire ne "NULL" && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict lappend nodes [[$box getTechLayer] getName] [list $group [moved [box_of $box] {*}[$shape getViaXY]]]
      }
    } else {
      dict lappend nodes [[$shape getTechLayer] getName] [list $group [box_of $shape]]
    }
    incr group
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      dict lappend nodes $layer [list $group [box_of [$iterm getBBox]]]
    }
    dict set pins $group "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr group
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend nodes [[$box getTechLayer] getName] [list $group [box_of $box]]
      }
    }
    dict set pins $group [$bterm getName]
    incr group
  }

  set parents {}
  for {set node 0} {$node < $group} {incr node} {
    dict set parents $node $node
  }
  dict for {layer boxes} $nodes {
    set count [llength $boxes]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $boxes $first] first_group first_box
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $boxes $second] second_group second_box
        if {[touch $first_box $second_box]} {
          dict set parents [root $parents $first_group] [root $parents $second_group]
        }
      }
    }
  }
  set open {}
  set main [root $parents [lindex [dict keys $pins] 0]]
  dict for {node name} $pins {
    if {[root $parents $node] != $main} {
      lappend open $name
    }
  }
  return $open
}
set opens {}
foreach name [dict keys $target_names] {
  set pins [open_pins [$block findNet $name]]
  if {[llength $pins]} {
    lappend opens "$name ([join $pins {, }])"
  }
}
puts "eco route: [llength $opens] nets of the change with open pins"

# old metal of the stub nets, which the router may have split where a stub joins it but not moved
set stubs_moved {}
foreach net $stub_nets {
  lassign [dict get $old_boxes $net] old_metal old_patches
  lassign [wiring_boxes $net] metal patches
  set all [joined $metal $patches]
  set lost [concat [lost_boxes $old_metal $all] [lost_boxes $old_patches $all]]
  if {[llength $lost]} {
    lappend stubs_moved "[$net getName] ([llength $lost] shapes)"
  }
}
puts "eco route: [llength $stubs_moved] stub nets with old metal uncovered"

save_stage $stage

# input and output DEF compared by section, and the nets by their text
proc def_sections {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set sections [dict create header [regsub -all -line {^GCELLGRID .*$} \
    [string range $text 0 [string first "\nVIAS " $text]] {}]]
  foreach name {COMPONENTS PINS BLOCKAGES SPECIALNETS NETS} {
    set first [string first "\n$name " $text]
    set last [string first "\nEND $name" $text $first]
    dict set sections $name [expr {$first < 0 ? "" : [string range $text $first $last]}]
  }
  set nets [dict create]
  foreach chunk [lrange [split [string map [list "\n    - " \x01] [dict get $sections NETS]] \x01] 1 end] {
    dict set nets [lindex [regexp -inline {^\S+} $chunk] 0] $chunk
  }
  dict set sections NETS $nets
  return $sections
}

# shapes of a net's routing, each a key and the layers it covers
proc route_shapes {text} {
  global block tech
  set shapes {}
  set first [string first "+ ROUTED" $text]
  if {$first < 0} {
    return {}
  }
  set body [regsub {\s*;\s*$} [string range $text [expr {$first + 8}] end] {}]
  foreach path [split [regsub -all {\s+NEW\s+} $body \x01] \x01] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $path]
    set layer [lindex $tokens 0]
    set point {}
    set next {}
    foreach token [lrange $tokens 1 end] {
      if {$next eq "skip"} {
        set next {}
      } elseif {[string index $token 0] eq "("} {
        set numbers [string trim $token "()"]
        if {$next eq "rect"} {
          dict set shapes "$layer rect $point $numbers" [list $layer]
          set next {}
          continue
        }
        lassign $numbers x y extension
        if {$x eq "*"} {
          set x [lindex $point 0]
        }
        if {$y eq "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] && $next ne "virtual"} {
          set ends [lsort [list $point [list $x $y $extension]]]
          dict set shapes "$layer wire [join $ends]" [list $layer]
        }
        set point [list $x $y $extension]
        set next {}
      } elseif {$token eq "RECT"} {
        set next rect
      } elseif {$token eq "VIRTUAL"} {
        set next virtual
      } elseif {$token in {MASK TAPERRULE}} {
        set next skip
      } elseif {$token eq "TAPER"} {
        continue
      } elseif {$token eq "+"} {
        break
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [$block findVia $token]
        }
        if {$via eq "NULL"} {
          error "unknown via $token in '$path'"
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict set shapes "$token via [lrange $point 0 1]" \
          [list $bottom [[[$via getBottomLayer] getUpperLayer] getName] $top]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return $shapes
}

set failures {}
set before [def_sections $def_file]
set after [def_sections $stage_dir/pimd.def]
set sections_changed {}
foreach name {header COMPONENTS PINS BLOCKAGES SPECIALNETS} {
  if {[dict get $before $name] ne [dict get $after $name]} {
    lappend sections_changed $name
    lappend failures "the DEF's $name section changed"
  }
}
set instances [llength [regexp -all -inline -line {^    - } [dict get $after COMPONENTS]]]
puts "eco route: $instances instances compared, fill included"

set nets_before [dict get $before NETS]
set nets_after [dict get $after NETS]
set changed {}
foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
  if {![dict exists $nets_before $name] || ![dict exists $nets_after $name] || \
      [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    lappend changed $name
  }
}
set unexpected [lmap name $changed {expr {[dict exists $target_names $name] ? [continue] : $name}}]
set unchanged [lmap name [dict keys $target_names] {expr {$name in $changed || $name in $emptied ? [continue] : $name}}]
puts "eco route: [dict size $nets_after] nets compared, [llength $changed] changed: [join $changed]"
if {[llength $unexpected]} {
  lappend failures "held nets changed: [join $unexpected]"
}
if {[llength $unchanged]} {
  lappend failures "nets of the change left as they were: [join $unchanged]"
}

set layer_added {}
set layer_removed {}
foreach name $changed {
  set old {}
  set new {}
  if {[dict exists $nets_before $name]} {
    set old [route_shapes [dict get $nets_before $name]]
  }
  if {[dict exists $nets_after $name]} {
    set new [route_shapes [dict get $nets_after $name]]
  }
  dict for {key layers} $old {
    if {![dict exists $new $key]} {
      foreach layer $layers {
        dict incr layer_removed $layer
      }
    }
  }
  dict for {key layers} $new {
    if {![dict exists $old $key]} {
      foreach layer $layers {
        dict incr layer_added $layer
      }
    }
  }
}
set touched_layers {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $layer_added $name] || [dict exists $layer_removed $name]} {
    lappend touched_layers $name
  }
}
puts "eco route: layers touched: [join $touched_layers]"
foreach layer $held_layers {
  if {$layer in $touched_layers} {
    lappend failures "held layer $layer changed"
  }
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations, see $stage_dir/antenna.rpt"
}
if {$markers > 0} {
  lappend failures "$markers routing markers, see $stage_dir/check_drc.rpt"
}
if {[llength $opens]} {
  lappend failures "pins left open: [join $opens {; }]"
}
if {[llength $stubs_moved]} {
  lappend failures "stub nets whose old wiring moved: [join $stubs_moved {; }]"
}

# report
set seconds [expr {[clock seconds] - $start}]
set report [open $stage_dir/eco_route.rpt w]
puts $report [format "%-40s %-8s %12s" net kind "new wire um"]
foreach name [dict keys $target_names] {
  set length [expr {[dict exists $new_length $name] ? [um [dict get $new_length $name]] : 0.0}]
  puts $report [format "%-40s %-8s %12.2f" $name [dict get $target_names $name] $length]
}
puts $report ""
puts $report [format "%-6s %8s %8s" layer added removed]
foreach name $touched_layers {
  set added [expr {[dict exists $layer_added $name] ? [dict get $layer_added $name] : 0}]
  set removed [expr {[dict exists $layer_removed $name] ? [dict get $layer_removed $name] : 0}]
  puts $report [format "%-6s %8d %8d" $name $added $removed]
}
puts $report ""
puts $report "nets changed      [llength $changed] of [dict size $nets_after]"
puts $report "held nets changed [llength $unexpected]"
puts $report "instances         $instances"
puts $report "sections changed  [expr {[llength $sections_changed] ? [join $sections_changed] : "none"}]"
puts $report "route violations  $violations"
puts $report "routing markers   $markers"
puts $report "antennas          $antennas"
puts $report "open nets         [llength $opens]"
puts $report "stub nets moved   [llength $stubs_moved]"
puts $report "run time          $seconds s"
close $report
puts "eco route: [llength $changed] nets rerouted, layers [join $touched_layers {, }], $seconds s"

if {[llength $failures]} {
  error "eco route failed: [join $failures {; }]"
}
