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
with_output_to_variable annotation {report_activity_annotation}
puts $report $annotation
with_output_to_variable power {report_power -digits 6}
puts $report $power
close $report
