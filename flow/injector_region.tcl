# The injector is held together in its band by a placement region. The region takes the injector's
# registers and clock gates and every cell whose loads all lie in the injector. Cells shared with another
# unit stay free: a region that also held the cells feeding the transmit capture row cost 170 ps at
# legalisation (run r08).

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# members
set member [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^u_injector\\?[./]} [$inst getName]]} {
    dict set member $inst 1
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $member $source] || [is_register $source] || [[$source getMaster] isBlock]} continue
        set inside 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $member [$load getInst]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set member $source 1
          lappend next $source
        }
      }
    }
  }
  set queue $next
}
set area 0.0
dict for {inst flag} $member {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The box spans the band above the transmit capture row and is as long as the members need at the
# given fill. Its east end lies under the register block's pins, because the register block reads both
# coefficient banks and the stream leaves east.
lassign $injector_region east_share fill
set core [$block getCoreArea]
set bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_cap_tx} [$inst getName]]} {
    set bottom [expr {min($bottom, [[$inst getBBox] yMax] + [dbu $macro_halo])}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
set height [um [expr {[$core yMax] - $bottom}]]
set right [expr {[$core xMin] + int(round($east_share * [$core dx] / $site_width)) * $site_width}]
set left [expr {$right - int(round([dbu [expr {$area / $fill / $height}]] / double($site_width))) * $site_width}]
if {$left < [$core xMin]} {
  error "the injector's region of [format %.0f $area] um2 at [expr {100 * $fill}]% reaches past the west edge"
}

set region [odb::dbRegion_create $block injector]
odb::dbBox_create $region $left $bottom $right [$core yMax]
set group [odb::dbGroup_create $region injector]
dict for {inst flag} $member {
  $group addInst $inst
}
puts [format "injector region: %d cells, %.1f um2, x %.2f to %.2f um, y %.2f to %.2f um, %.1f%% full" \
  [dict size $member] $area [um $left] [um $right] [um $bottom] [um [$core yMax]] \
  [expr {100.0 * $area / ([um [expr {$right - $left}]] * $height)}]]
