# Worst slacks of the memory test's paths at one corner of one mode, bank by bank, beside the function's tile and look
# reads, and the latest arrival at each A_BIST_EN pin, which the kit's Liberty does not check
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

# A search frees the paths of the one before, so each is read before the next.
proc worst {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "No path for $label"
  }
  set path [lindex $paths 0]
  format "%s %+.3f ns at %s" $label [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]
}

set wrappers {u_fore0 u_fore1 u_aft0 u_aft1 u_look0 u_look1}
foreach wrapper $wrappers {
  set macro [get_cells -quiet $wrapper.u_macro]
  if {![llength $macro]} {
    error "No macro in $wrapper"
  }
  set lines {}
  lappend lines [worst "read" -from $macro -to [get_cells $wrapper.read_data*] -path_delay max]
  lappend lines [worst "compare" -from $macro -to [get_cells $wrapper.u_test.mismatch*] -path_delay max]
  lappend lines [worst "broadcast" -from [get_cells u_mbist.operation*] -to [get_cells $wrapper.u_test.port*] \
    -path_delay max]
  lappend lines [worst "bist pins setup" -to [get_pins $wrapper.u_macro/A_BIST_*] -path_delay max]
  lappend lines [worst "bist pins hold" -to [get_pins $wrapper.u_macro/A_BIST_*] -path_delay min]
  lappend lines [worst "fail" -from [get_cells $wrapper.u_test.fail*] -path_delay max]

  # A_BIST_EN has no check, so its latest arrival is read from an unconstrained path.
  set paths [find_timing_paths -to [get_pins $wrapper.u_macro/A_BIST_EN] -unconstrained -path_delay max]
  if {![llength $paths]} {
    error "No path to $wrapper.u_macro/A_BIST_EN"
  }
  lappend lines [format "enable arrival %.3f ns" [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]]
  puts "BIST $wrapper: [join $lines {, }]"
}
puts [worst "BIST controller" -from [get_cells u_mbist.*] -path_delay max]
puts [worst "BIST pins in" -from [get_ports mbist_start] -path_delay max]
puts [worst "BIST pins out" -to [get_ports {mbist_done mbist_fail*}] -path_delay max]
