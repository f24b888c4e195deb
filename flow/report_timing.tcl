# Timing of one mode at the slow corner, from placement or global routing (PARASITICS=global_routing)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(DESIGN_ROOT)/constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics [expr {[info exists ::env(PARASITICS)] ? "-$::env(PARASITICS)" : "-placement"}]

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE)"
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 20 -format end -sort_by_slack -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 20 -format end -sort_by_slack -digits 3 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
