source [file join [file dirname [info script]] settings.tcl]

set lef $platform_dir/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(PIMD_DEF)
