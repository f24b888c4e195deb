# Worst setup slack of each tile bank's read, from the macro's clock through A_DOUT to the capture flop, and of the
# writes into it, at one corner of one mode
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

set banks {}
foreach cell [get_cells -quiet {u_fore*.u_macro u_aft*.u_macro}] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {[llength $banks] != 4} {
  error "Found [llength $banks] tile bank macros in place of 4"
}
# A search frees the paths of the one before, so each is read before the next.
proc worst {paths} {
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]
}
foreach bank $banks {
  set read [worst [find_timing_paths -from [get_cells $bank] -path_delay max -group_path_count 1]]
  set write [worst [find_timing_paths -to [get_pins $bank/*] -path_delay max -group_path_count 1]]
  if {![llength $read] || ![llength $write]} {
    error "No read or write path found for $bank"
  }
  puts [format "TILE %s read %+.3f ns to %s, write %+.3f ns at %s" $bank {*}$read {*}$write]
}
