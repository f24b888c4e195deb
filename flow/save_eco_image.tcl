# Picture of the ECO's corner of a layout, without the supply nets, with the nets that the ECO routed highlighted
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach name $::env(NETS) {
  select -type Net -name $name -highlight 0
}
save_image -area $::env(AREA) -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
