# Hold slack of every endpoint near the worst at the fast corner, with the nominal extraction's capacitance scaled
# by SCALE instead of the corner's 0.88
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# scaled copy of the nominal SPEF, made as flow/write_spef.tcl makes the corners
set file [open $::env(SPEF)]
set nominal [read $file]
close $file
set at [string first "*C_UNIT 1 PF" $nominal]
if {$at < 0} {
  error "No capacitance unit of 1 PF in $::env(SPEF)"
}
set scaled_path [file rootname $::env(REPORT)].spef
set file [open $scaled_path w]
puts -nonewline $file [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $::env(SCALE) PF"]
close $file
unset nominal
read_spef $scaled_path
file delete $scaled_path

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one line for each endpoint, the worst path to it
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -sort_by_slack]
if {[llength $paths] == 0} {
  error "No hold path below $::env(SLACK_MAX) ns at scale $::env(SCALE)"
}
set report [open $::env(REPORT) w]
puts $report "scale $::env(SCALE) endpoints [llength $paths]"
foreach path $paths {
  puts $report [format "%s %.5f %s" [string map {" " _} [$path check_role]] [expr {[$path slack] * 1e9}] \
    [get_full_name [$path pin]]]
}
close $report
