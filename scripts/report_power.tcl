# Power of a layout at one corner, with the switching activity of one simulated run
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(SCOPE) $::env(SAIF)
set report [open $::env(REPORT) w]

# run and inputs
# WINDOW ("from to", ns), RUN_LOG and NETLIST name the simulation that gave the activity. They are optional, and a
# report without them says so, because the hand-off takes only reports that carry them.
if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) from to
  puts $report "Window: $from ns to $to ns of simulated time ([expr {$to - $from}] ns)"
} else {
  puts $report "Window: not given"
}
if {[info exists ::env(RUN_LOG)]} {
  foreach log $::env(RUN_LOG) {
    puts $report "Simulation log: $log"
  }
} else {
  puts $report "Simulation log: not given"
}
puts $report "Netlist: [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : {not given}}]"
puts $report "Activity: $::env(SAIF)"
puts $report "Layout: $::env(DEF)"
puts $report "Parasitics: [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {none}}]"
foreach lib $::env(LIBS) {
  puts $report "Liberty: $lib"
}
puts $report ""

# timer's tables
with_output_to_variable annotation {report_activity_annotation}
puts $report $annotation
with_output_to_variable power {report_power -digits 6}
puts $report $power

# clock network
# The timer counts an instance in its clock group when every output of the instance carries a clock. That takes in
# the tree's buffers and inverters and the clock gates (GCLK is a clock pin), while the registers' clock pins stay
# with the registers. The same rule is applied here to name the parts, and the sum must match the timer's group.
set scene [sta::cmd_scene]
set gate_count 0
set buffer_count 0
set gate_power {0 0 0 0}
set buffer_power {0 0 0 0}
foreach instance [get_cells *] {
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set clocked 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  if {!$clocked} {
    continue
  }
  set parts [sta::instance_power $instance $scene]
  if {[string match sg13g2_*lgcp_* [get_property $instance ref_name]]} {
    incr gate_count
    set gate_power [lmap sum $gate_power part $parts {expr {$sum + $part}}]
  } else {
    incr buffer_count
    set buffer_power [lmap sum $buffer_power part $parts {expr {$sum + $part}}]
  }
}

# split by part, mW
# design_power lists internal, switching, leakage and total for the whole design, then for the sequential,
# combinational, clock, macro and pad groups.
set groups [sta::design_power $scene]
set total [lrange $groups 0 3]
set registers [lrange $groups 4 7]
set logic [lrange $groups 8 11]
set clock [lrange $groups 12 15]
set macros [lrange $groups 16 19]
set pads [lrange $groups 20 23]
set counted [expr {[lindex $gate_power 3] + [lindex $buffer_power 3]}]
if {abs($counted - [lindex $clock 3]) > 1e-3 * [lindex $clock 3] + 1e-12} {
  error "Clock gates and tree cells give [expr {$counted * 1e3}] mW,\
    the timer's clock group [expr {[lindex $clock 3] * 1e3}] mW"
}
if {[lindex $pads 3] != 0} {
  error "Pad power [lindex $pads 3] W in a block without pads"
}

proc split_row {label parts} {
  return [format "%-38s %10.4f %10.4f %10.6f %10.4f" $label {*}[lmap part $parts {expr {$part * 1e3}}]]
}
puts $report "Split by part (mW)"
puts $report [format "%-38s %10s %10s %10s %10s" part internal switching leakage total]
puts $report [split_row "clock network" $clock]
puts $report [split_row "  tree buffers and inverters ($buffer_count)" $buffer_power]
puts $report [split_row "  clock gates ($gate_count)" $gate_power]
puts $report [split_row registers $registers]
puts $report [split_row "combinational logic" $logic]
puts $report [split_row "macros (SRAM)" $macros]
puts $report [split_row "all" $total]
close $report
