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
foreach {name variable} {PIMD_ECO_SIGNAL_LAYERS signal_layers PIMD_ECO_CLOCK_LAYERS clock_layers} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
set stage eco_route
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

# stubs
# The new pins of a net and its pin nearest to them move to a net of their own, which the router joins,
# and the new wiring is added to the net afterwards, so the net's other sinks keep theirs. Only pins of
# standard cells serve, whose pins lie on M1.
proc pin_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}
set new_pins {}
foreach stub $stubs {
  lassign $stub net iterm
  dict lappend new_pins $net $iterm
}
set stub_nets {}
set terminal_of {}
dict for {net pins} $new_pins {
  set terminal NULL
  foreach other [$net getITerms] {
    if {$other in $pins || [[[$other getInst] getMaster] isBlock]} continue
    lassign [pin_xy $other] other_x other_y
    foreach iterm $pins {
      lassign [pin_xy $iterm] x y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$terminal eq "NULL" || $distance < $nearest} {
        set terminal $other
        set nearest $distance
      }
    }
  }
  if {$terminal eq "NULL"} {
    error "no cell pin of [$net getName] left to join its new pins to"
  }
  set stub_net [odb::dbNet_create $block eco_stub_[llength $stub_nets]]
  $stub_net setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $stub_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach pin [concat $pins [list $terminal]] {
    $pin disconnect
    $pin connect $stub_net
  }
  lappend stub_nets [list $net $stub_net [concat $pins [list $terminal]]]
  dict set terminal_of $net $terminal
  puts [format "eco route: stub of %s from %s to %s/%s, %.2f um" [$net getName] \
    [join [lmap pin $pins {format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName]}]] \
    [[$terminal getInst] getName] [[$terminal getMTerm] getName] [um $nearest]]
}

# held nets
# Every other net becomes special for the router, with a copy of its wiring as special wires, which the
# router keeps as they are (FIXED wires and dont_touch do not stop it from moving them). The net's own
# wiring is detached meanwhile, because the router's closing check takes each via and its copy for a
# cut short.
set routed {}
foreach net [concat $reroute [lmap entry $stub_nets {lindex $entry 1}]] {
  dict set routed $net 1
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}
# bottom level with bottom and top boxes of a via, about its origin
set via_boxes {}
proc via_boxes {via} {
  global via_boxes
  if {![dict exists $via_boxes $via]} {
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    set boxes {}
    foreach layer [list $bottom $top] {
      set union {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {$union eq ""} {
          set union [box_of $box]
        } else {
          lassign $union x0 y0 x1 y1
          set union [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
      lappend boxes $union
    }
    dict set via_boxes $via [list [$bottom getRoutingLevel] {*}$boxes]
  }
  return [dict get $via_boxes $via]
}
proc moved {box x y} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

# The held copy of a stub's net leaves out the via stack on the pin that moved to the stub net, which
# would short to that pin, up to the first piece of wire of full area, so that no remnant falls below the
# minimum area. The stack's cuts, and its metal below that wire, are blocked meanwhile, so that the stub
# keeps the spacing to another net from them and no other net takes their place.
proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc stack_on_pin {records pin_box} {
  global min_area
  set removed {}
  set blocks {}
  set landings [list [list 1 $pin_box]]
  while {[llength $landings]} {
    set landings [lassign $landings landing]
    lassign $landing level box

    # the piece of wire under the landing, and its area
    set piece {}
    set area 0.0
    set reach [list $box]
    while {[llength $reach]} {
      set reach [lassign $reach next]
      foreach record $records {
        lassign $record index kind record_level first
        if {$kind ne "wire" || $record_level != $level || [dict exists $piece $index] || \
            [dict exists $removed $index] || ![touch $first $next]} continue
        dict set piece $index 1
        set area [expr {$area + [lindex $record 4]}]
        lappend reach $first
      }
    }
    if {$level > 1 && $area >= [dict get $min_area $level]} continue

    set boxes [list $box]
    foreach index [dict keys $piece] {
      dict set removed $index 1
      lappend boxes [lindex $records $index 3]
    }
    set cleared $boxes
    foreach record $records {
      lassign $record index kind record_level first second
      if {$kind ne "via" || $record_level != $level || [dict exists $removed $index]} continue
      foreach piece_box $boxes {
        if {[overlap $first $piece_box]} {
          dict set removed $index 1
          lappend cleared $first
          lappend landings [list [expr {$level + 1}] $second]
          break
        }
      }
    }
    if {$level > 1} {
      foreach cleared_box $cleared {
        lappend blocks [list $level $cleared_box]
      }
    }
  }
  return [list $removed $blocks]
}
set min_area {}
set units [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    # the router gives the minimum area in square database units, OpenROAD in square microns
    set area [$layer getArea]
    if {$area < 1.0} {
      set area [expr {$area * $units * $units}]
    }
    dict set min_area [$layer getRoutingLevel] $area
  }
}

# copy of a net's wiring as special wires, less the shapes in removed, and the wiring detached
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set detached {}
proc hold_wiring {net wire removed} {
  global shape shapes detached
  set copy [odb::dbSWire_create $net ROUTED]
  set index 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[dict exists $removed $index]} {
      incr index
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] {*}[box_of $shape] NONE
    }
    incr index
  }
  $wire detach
  lappend detached $wire $net
}

set held {}
set left_out 0
set stack_blocks {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net]} continue
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set removed {}
  if {[dict exists $terminal_of $net]} {
    set records {}
    set index 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lassign [via_boxes $via] level bottom top
        lappend records [list $index via $level [moved $bottom $x $y] [moved $top $x $y] $via $x $y]
      } else {
        set area [expr {double([$shape getDX]) * [$shape getDY]}]
        lappend records [list $index wire [[$shape getTechLayer] getRoutingLevel] [box_of $shape] $area]
      }
      incr index
    }
    lassign [stack_on_pin $records [box_of [[dict get $terminal_of $net] getBBox]]] removed blocks
    incr left_out [dict size $removed]
    foreach entry $blocks {
      lassign $entry level box
      lappend stack_blocks [odb::dbObstruction_create $block [$tech findRoutingLayer $level] {*}$box]
    }
    foreach index [dict keys $removed] {
      lassign [lindex $records $index] index kind level bottom top via x y
      if {$kind ne "via"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend stack_blocks [odb::dbObstruction_create $block [$box getTechLayer] {*}[moved [box_of $box] $x $y]]
        }
      }
    }
  }
  hold_wiring $net $wire $removed
}
puts "eco route: [llength $held] nets held as special, $left_out shapes on stub terminals left out"

# routing
# The global router takes a net for a clock by its timing alone, which a stub net without a driver
# lacks, so clock stubs are routed first in a pass of their own on the clock layers, with the other
# nets of the change held back as special nets without wiring.
proc route_pass {layers name} {
  global signal_layers route_adjustment stage_dir
  set_routing_layers -signal [join $layers -]
  set_global_routing_layer_adjustment [join $layers -] $route_adjustment
  global_route -congestion_report_file $stage_dir/congestion_$name.rpt -verbose
  # route_details takes its layers from signal_layers
  set kept $signal_layers
  set signal_layers $layers
  route_details $stage_dir/drc_$name.rpt
  set signal_layers $kept
  return [detailed_route_num_drvs]
}
set clock_stubs {}
foreach entry $stub_nets {
  lassign $entry net stub_net
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_stubs $stub_net
  }
}
set violations 0
if {[llength $clock_stubs]} {
  set others [lmap net [dict keys $routed] {expr {$net in $clock_stubs ? [continue] : $net}}]
  foreach net $others {
    $net setSpecial
  }
  incr violations [route_pass $clock_layers clock]
  foreach net $clock_stubs {
    if {[$net getWire] eq "NULL"} {
      error "the router left the clock stub [$net getName] without wiring"
    }
    hold_wiring $net [$net getWire] {}
    $net setSpecial
  }
  foreach net $others {
    $net clearSpecial
  }
}
incr violations [route_pass $signal_layers signal]
foreach stack_block $stack_blocks {
  odb::dbObstruction_destroy $stack_block
}

# held nets back to their own wiring
foreach net [concat $held $clock_stubs] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  $net clearSpecial
}
foreach {wire net} $detached {
  $wire attach $net
}

# stub wiring onto its net
set new_length {}
foreach net $reroute {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "the router left [$net getName] without wiring"
  }
  dict set new_length [$net getName] [$wire getLength]
}
foreach entry $stub_nets {
  lassign $entry net stub_net pins
  set wire [$stub_net getWire]
  if {$wire eq "NULL"} {
    error "the router left the stub of [$net getName] without wiring"
  }
  dict incr new_length [$net getName] [$wire getLength]
  [$net getWire] append $wire
  odb::dbWire_destroy $wire
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  odb::dbNet_destroy $stub_net
}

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
set unchanged [lmap name [dict keys $target_names] {expr {$name in $changed ? [continue] : $name}}]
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
  set removed 0
  dict for {key layers} $old {
    if {![dict exists $new $key]} {
      incr removed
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
  if {$removed && [dict exists $target_names $name] && [dict get $target_names $name] eq "stub"} {
    lappend failures "stub net $name lost $removed shapes of its wiring"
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
puts $report "run time          $seconds s"
close $report
puts "eco route: [llength $changed] nets rerouted, layers [join $touched_layers {, }], $seconds s"

if {[llength $failures]} {
  error "eco route failed: [join $failures {; }]"
}
