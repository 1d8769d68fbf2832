source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $::env(PIMD_ECO_START)
set_wires
save_stage start
write_verilog $out_dir/start/pimd.v
