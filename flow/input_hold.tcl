# Input paths short of hold at one corner, timed on a layout with the constraints of the timing views
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one line per register input whose hold slack from an input port lies under the aim
set aim $::env(AIM)
set out [open $::env(OUT) w]
set count 0
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $aim]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    puts $out [format "%s %s %.4f" $port $pin [get_property $end slack]]
    incr count
  }
}
close $out
puts "Input hold: $count register inputs under [format %.3f $aim] ns"
