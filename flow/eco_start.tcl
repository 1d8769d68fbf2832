source [file join [file dirname [info script]] common.tcl]

# threads of this run, where the caller limits them
if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}

read_kit
read_db $::env(PIMD_ECO_START)
set_wires
save_stage start
write_verilog $out_dir/start/pimd.v
