# Picture of a placed layout's routing congestion: a global route with the flow's layer settings, shown as the
# share of each layer's capacity that it takes
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(DESIGN_ROOT)/flow/layers.tcl

# The route is only drawn, so it may end with overflow.
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1

# A save in the window needs the area that it shows.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -width $::env(IMAGE_WIDTH) -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
