source [file join [file dirname [info script]] view.tcl]
set prefix $::env(PIMD_MAPS)
set_thread_count $thread_count

# cell density
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Placement Density} true} ${prefix}_density.png
gui::dump_heatmap Placement ${prefix}_density.csv

# routing demand from a fresh global route over the same layers and adjustment as the flow
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -verbose
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} ${prefix}_congestion.png
gui::dump_heatmap Routing ${prefix}_congestion.csv
