# gatesyn tools/rtl_gates.tcl OUT.gates.v TAPS SOURCES..

lassign $argv out_file taps
set sources [lrange $argv 2 end]
if {![string match *.gates.v $out_file] || $taps eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/rtl_gates.tcl OUT.gates.v TAPS SOURCES.."
}

set_thread_count 2

# the cells that the RTL places, macros last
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

read_rtl -top pimd -define PIMD_TAPS=$taps -parameter TAPS=$taps {*}$sources

# registers keep their RTL names, equal and constant ones stay
set_register_policy keep
set_keep_registers

# generic gates as the RTL is read, before any mapping
synthesize -stop_after blast -dump blast=$out_file
