# Static supply drop at the typical corner, fed along the TopMetal1 straps that carry the block's supply pins
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
foreach {net volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable drop {analyze_power_grid -net $net -source_type STRAPS}
  puts $report "$net\n$drop"
}
with_output_to_variable power {report_power}
puts $report $power
close $report
