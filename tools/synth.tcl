# gatesyn tools/synth.tcl OUT_DIR TAPS SDC [TOP SOURCES..]

lassign $argv out_dir taps sdc top
if {$sdc eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR TAPS SDC \[TOP SOURCES..\]"
}
if {$top eq ""} { set top pimd }
set sources [lrange $argv 4 end]
if {![llength $sources]} { set sources [lsort [glob rtl/*.v]] }
file mkdir $out_dir

# SYNTH_THREADS lowers the count where runs share the machine; the netlist is the same at any count
if {[info exists env(SYNTH_THREADS)] && $env(SYNTH_THREADS) ne ""} {
    set_thread_count $env(SYNTH_THREADS)
} else {
    set_thread_count 8
}

# slow corner, every Vt, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and SLVT stays out of registers and the clock network
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL CKINVDC*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
}

read_rtl -top $top -parameter TAPS=$taps {*}$sources

# registers keep their RTL names, cells their instance path
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cell_usage.rpt

# cells, flip-flops and SLVT share
set cells 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set counts [open $out_dir/counts.txt w]
puts $counts [format "taps %s" $taps]
puts $counts [format "cells %d" $cells]
puts $counts [format "flops %d" $flops]
puts $counts [format "slvt %d" $slvt]
puts $counts [format "slvt_share_pct %.1f" $share]
close $counts
puts [format "cells %d, flops %d, SLVT %d (%.1f%%)" $cells $flops $slvt $share]

if {$share > 32.0} {
    error [format "SLVT cells are %.1f%% of the netlist, above the 32%% allowed" $share]
}
