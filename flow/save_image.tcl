# Picture of a layout, without the supply nets; IMAGE_WIDTH, if given, sets its width in pixels
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set size [expr {[info exists ::env(IMAGE_WIDTH)] ? [list -width $::env(IMAGE_WIDTH)] : [list -resolution 1.0]}]
save_image {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
