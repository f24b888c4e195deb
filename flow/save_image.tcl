# Picture of a placed layout, without the supply nets
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
