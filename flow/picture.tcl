source [file join [file dirname [info script]] view.tcl]

# placement density over macros and pins, without the grid
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PIMD_PNG)
