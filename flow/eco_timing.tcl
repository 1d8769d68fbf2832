source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

# threads of this run, where the caller limits them
if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}

# timing of the routed change on extracted wires, against the tables of the start database
set shift_sdc $::env(PIMD_SHIFT_SDC)
open_timed_stage eco
add_shift_mode
set eco_dir $out_dir/eco
read_extraction $eco_dir/pimd.spef

slack_table $eco_dir/slack_after.rpt
set_mode shift
set line [format "%-10s %-6s %10s %10s" scan_clk shift [worst_slack_of scan_clk shift_fast max] \
  [worst_slack_of scan_clk shift_fast min]]
set_mode func
set report [open $eco_dir/slack_after.rpt a]
puts $report $line
close $report
puts $line

# instances of the patch's registers, a taken spare flop under its own name
set registers {}
set handle [open $eco_dir/registers.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lappend registers [lindex $line 0]
}
close $handle
path_slacks $registers $eco_dir/paths_after.rpt

# the flops that the new registers now precede on their chains
set followers {}
foreach name $registers {
  set qn [[[ord::get_db_block] findInst $name] findITerm QN]
  foreach iterm [[$qn getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend followers [[$iterm getInst] getName]
    }
  }
}
path_slacks $followers $eco_dir/paths_scan_after.rpt

report_check_types -max_slew -max_capacitance -violators > $eco_dir/limits_after.rpt
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts "eco: [llength $registers] patch registers timed, $slew slew and $load load violations on extracted wires"
