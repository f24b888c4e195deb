# Power of every instance of a layout at one corner, with the switching activity of one simulated run
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(SCOPE) $::env(SAIF)

# one line per instance: name, cell, clock network or not, internal, switching, leakage and total in W
set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
foreach instance [get_cells *] {
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  puts $out "[get_full_name $instance] [get_property $instance ref_name] $clocked\
    [join [sta::instance_power $instance $scene] { }]"
}
close $out
