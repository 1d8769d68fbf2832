source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# every flop to its scan twin, which keeps D, CLK and QN
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind vt]} continue
  if {[dict exists $scan_map $kind]} {
    set twin [$db findMaster [dict get $scan_map $kind]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $kind] || [string match SDF* $kind] || [string match DH* $kind]} {
    lappend left "[$inst getName] [$master getName]"
  }
}
puts "swapped $swapped flops to scan flops"
foreach entry $left {
  puts "warning: no scan twin for $entry"
}

# clock gates pass the clock during shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    puts "clock gate [$inst getName]: test enable moved to scan_en"
  }
  incr gates
}
puts "$gates clock gates on scan_en"

connect_supplies
save_stage scan_swap
