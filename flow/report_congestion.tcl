# Routability of the placed design: a global route of a copy, with the flow's layer settings
read_db $::env(ODB)
source $::env(DESIGN_ROOT)/flow/layers.tcl
set clean [check_routability -report_file $::env(REPORT)]
puts "Routability: [expr {$clean ? {clean} : {overflow}}], crowded places in $::env(REPORT)"
