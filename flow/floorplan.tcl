source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $netlist
link_design $design_top
set_wires
bar_cells

set block [ord::get_db_block]
set db [ord::get_db]

# area by unit
# Flattening drops the unit from the names of logic cells, so each one is counted with the
# registers that it feeds.
set cell_area 0.0
set macro_area 0.0
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_[a-z_]+)\\?[./]} [$inst getName] -> unit]} {
    set unit_of($inst) $unit
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getITermCount] > 64} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists unit_of($source)] || [[$source getMaster] isBlock]} continue
        set unit_of($source) $unit_of($inst)
        lappend next $source
      }
    }
  }
  set queue $next
}
set unit_area [dict create]
foreach inst [array names unit_of] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $unit_area $unit_of($inst)]} {
    set area [expr {$area + [dict get $unit_area $unit_of($inst)]}]
  }
  dict set unit_area $unit_of($inst) $area
}

set tap_master [$db findMaster $tap_cell]
set site [$tap_master getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap_area   [expr {[um [$tap_master getWidth]] * $row_height}]

# core from the outline
set rows  [expr {int(round([lindex $core_size 1] / $row_height))}]
set sites [expr {int(round([lindex $core_size 0] / $site_width))}]
set taps_per_row [expr {ceil([lindex $core_size 0] / (2.0 * $tap_distance)) + 4}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set planned [expr {($cell_area * $scan_growth * $repair_growth + $tap_total + $macro_area) / ($rows * $row_height * $sites * $site_width)}]
puts [format "cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts [format "core %d rows x %d sites, %.0f%% planned after growth" $rows $sites [expr {100 * $planned}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set width  [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]

# macros by master and instance path
proc find_macros {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set cap_tx  [find_macros fakeram_256x64 {u_capture\\?[./]u_cap_tx\\?\[(\d+)\\?\]\\?[./]u_macro$}]
set cap_orx [find_macros fakeram_256x64 {u_capture\\?[./]u_cap_orx\\?\[(\d+)\\?\]\\?[./]u_macro$}]
set gram    [find_macros fakeregfile_128x64 {^u_gram\\?\[(\d+)\\?\]\\?[./]u_macro$}]
foreach {name set count} [list u_cap_tx $cap_tx 8 u_cap_orx $cap_orx 8 u_gram $gram 4] {
  if {[dict size $set] != $count} {
    error "found [dict size $set] of the $count macros $name"
  }
}

set ram_master [$db findMaster fakeram_256x64]
set rf_master  [$db findMaster fakeregfile_128x64]
set ram_width  [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set rf_width   [um [$rf_master getWidth]]
set rf_height  [um [$rf_master getHeight]]

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    return [expr {ceil($steps - 1e-6) * $grid}]
  }
  return [expr {floor($steps + 1e-6) * $grid}]
}

# pairs face their pins into a shared channel, MY west and R0 east
proc pair_row {insts x_start y width} {
  global channel_width macro_x_grid
  set placed {}
  set x [snap $x_start $macro_x_grid up]
  set k 0
  foreach inst $insts {
    set orient [expr {$k % 2 == 0 ? "MY" : "R0"}]
    lappend placed [list $inst $x $y $orient]
    set step [expr {$k % 2 == 0 ? $width + $channel_width : $width}]
    set x [snap [expr {$x + $step}] $macro_x_grid up]
    incr k
  }
  return $placed
}
proc row_span {count width} {
  global channel_width
  return [expr {$count * $width + $count / 2 * $channel_width}]
}

set ram_block [row_span 4 $ram_width]
set tx_block  [row_span 8 $ram_width]
set rf_block  [row_span 4 $rf_width]

# band heights from the logic each band holds
set free_area [expr {$width * $height - 2 * $tx_block * $ram_height - $rf_block * $rf_height}]
set north_area 0.0
foreach unit $north_units {
  if {[dict exists $unit_area $unit]} {
    set north_area [expr {$north_area + [dict get $unit_area $unit]}]
  }
}
set north_share [expr {$north_area / $cell_area}]
set north_height [expr {$north_share * $free_area / $width}]
set middle_min [expr {$rf_height + 2 * $band_spacing}]
set north_max [expr {$height - 2 * $ram_height - $middle_min}]
if {$north_height < $north_band_min} {
  set north_height $north_band_min
}
if {$north_height > $north_max} {
  set north_height $north_max
}
set tx_row_y [snap [expr {$core_top - $north_height - $ram_height}] $macro_y_grid down]
dict for {unit area} $unit_area {
  puts [format "%-12s %8.1f um2" $unit $area]
}
puts [format "north band %.1f um for %.0f%% of the logic" [expr {$core_top - $tx_row_y - $ram_height}] [expr {100 * $north_share}]]

set east_room [expr {$width - $coef_gap_width - $tx_block}]
if {$east_room < 14.0} {
  error [format "only %.1f um east of the transmit capture row for the packer" $east_room]
}
set middle_span [expr {$width - 2 * $ram_block}]
if {$middle_span < 14.0} {
  error [format "only %.1f um between the coupler capture pairs" $middle_span]
}

set tx_order {}
set orx_west {}
set orx_east {}
set rf_order {}
for {set k 0} {$k < 8} {incr k} {
  lappend tx_order [dict get $cap_tx $k]
  if {$k < 4} {
    lappend orx_west [dict get $cap_orx $k]
  } else {
    lappend orx_east [dict get $cap_orx $k]
  }
}
for {set k 0} {$k < 4} {incr k} {
  lappend rf_order [dict get $gram $k]
}

set placements {}
lappend placements {*}[pair_row $tx_order [expr {$core_left + $coef_gap_width}] $tx_row_y $ram_width]
lappend placements {*}[pair_row $orx_west $core_left $core_bottom $ram_width]
set east_start [snap [expr {$core_right - $ram_block}] $macro_x_grid down]
lappend placements {*}[pair_row $orx_east $east_start $core_bottom $ram_width]
set gram_y [snap [expr {$core_bottom + $ram_height + $band_spacing}] $macro_y_grid up]
lappend placements {*}[pair_row $rf_order $core_left $gram_y $rf_width]

foreach placement $placements {
  lassign $placement inst x y orient
  set master [$inst getMaster]
  set x_right [expr {$x + [um [$master getWidth]]}]
  if {$x_right > $core_right + 1e-6} {
    set x [snap [expr {$core_right - [um [$master getWidth]]}] $macro_x_grid down]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set north_bottom [expr {$tx_row_y + $ram_height + $macro_halo}]

# soft blockages over the pin channels
set channels {}
foreach {west east} $placements {
  set west_box [[lindex $west 0] getBBox]
  set east_box [[lindex $east 0] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
  lappend channels [list [um [$west_box xMax]] [um [$west_box yMin]] [um [$east_box xMin]] [um [$west_box yMax]]]
}

# The coefficient bus runs from the Gram store up through the gap west of the transmit capture row. The
# placer keeps out of it only when told: at the smaller outline it filled the gap with solver logic and
# moved the injector out of its band (run s34).
set first_tx [[lindex $placements 0 0] getBBox]
set coef_gap [odb::dbBlockage_create $block [dbu $core_left] [$first_tx yMin] \
  [expr {[$first_tx xMin] - [dbu $macro_halo]}] [$first_tx yMax]]
$coef_gap setSoft

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies

# pins
# The signal pins keep the places, layers and shapes of release 1.1, taken from its routed DEF, so that
# the block drops into the chip unchanged.
set table [open $pin_table]
set placed 0
while {[gets $table line] >= 0} {
  if {[string index $line 0] eq "#" || [string match "name\t*" $line]} continue
  lassign [split $line \t] name direction use layer x1 y1 x2 y2
  if {$use ne "SIGNAL"} continue
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
close $table
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "$placed pins placed from $pin_table for $ports signal ports"
}
set die [$block getDieArea]

file mkdir $out_dir/floorplan
set report [open $out_dir/floorplan/floorplan.rpt w]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
puts $report [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "core %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
puts $report [format "cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts $report [format "north band %.2f um, transmit capture row at y %.3f, Gram store at y %.3f" \
  [expr {$core_top - $tx_row_y - $ram_height}] $tx_row_y $gram_y]
foreach placement $placements {
  lassign $placement inst
  set box [$inst getBBox]
  puts $report [format "%-36s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
foreach channel $channels {
  puts $report [format "channel %.3f %.3f %.3f %.3f" {*}$channel]
}
close $report

save_stage floorplan
