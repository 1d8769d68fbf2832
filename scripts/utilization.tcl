source [file join [file dirname [info script]] check_setup.tcl]

set target_pct 56.0
set tolerance_pct 0.5
# the outline is derived for the middle of the band, and the die-area goal holds for any routed design
# inside it (doc/plan.rst, Outline)
set outline_band_pct {56.0 56.5}

proc area_um2 {dx dy} {
  return [expr {[um $dx] * [um $dy]}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

run_check UTILIZATION {
  set layout [required_env CHECK_LAYOUT]
  set block [open_layout $layout]

  set die [$block getDieArea]
  set core [$block getCoreArea]
  figure die_width_um [format %.3f [um [$die dx]]]
  figure die_height_um [format %.3f [um [$die dy]]]
  figure die_area_um2 [format %.1f [area_um2 [$die dx] [$die dy]]]
  figure core_width_um [format %.3f [um [$core dx]]]
  figure core_height_um [format %.3f [um [$core dy]]]
  set core_area [area_um2 [$core dx] [$core dy]]
  figure core_area_um2 [format %.1f $core_area]
  if {$core_area <= 0} {
    error "core of $layout has no area"
  }

  set area [dict create cells 0.0 taps 0.0 macros 0.0 decap 0.0 fill 0.0]
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [area_um2 [$master getWidth] [$master getHeight]]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[is_macro $master]} {
      dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[is_tap $master]} {
      dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[is_fill $master]} {
      dict set area fill [expr {[dict get $area fill] + $size}]
    } elseif {[is_decap $master]} {
      dict set area decap [expr {[dict get $area decap] + $size}]
    } elseif {[string match CORE* [$master getType]]} {
      dict set area cells [expr {[dict get $area cells] + $size}]
    } else {
      error "cell [$inst getName] of [$master getName] has master type [$master getType]"
    }
  }
  foreach kind {cells taps macros decap fill} {
    figure ${kind}_area_um2 [format %.1f [dict get $area $kind]]
  }
  figure unplaced_cells $unplaced

  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  figure utilization_pct [format %.2f $utilization]

  # the stage follows the wiring unless it is given
  set wired [wired_nets $block]
  figure wired_signal_nets $wired
  if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
  } elseif {$wired > 0} {
    set stage routed
  } else {
    set stage placed
  }
  if {$stage ni {placed routed}} {
    error "stage $stage is neither placed nor routed"
  }

  set failures {}
  if {$unplaced > 0} {
    lappend failures "$unplaced cells not placed"
  }
  if {$stage eq "routed"} {
    if {abs($utilization - $target_pct) > $tolerance_pct} {
      lappend failures [format "utilization %.2f%% outside %.1f%% +/- %.1f points" \
        $utilization $target_pct $tolerance_pct]
    }
    lassign $outline_band_pct low high
    if {$utilization < $low || $utilization > $high} {
      lappend failures [format "utilization %.2f%% outside the outline's band of %.1f%% to %.1f%%" $utilization $low $high]
    }
  } else {
    puts [format "note: %s layout, utilization reported only (target %.1f%% once routed)" $stage $target_pct]
  }
}

verdict UTILIZATION $failures
