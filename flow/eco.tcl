# Post-route repair of the routed database against its extracted parasitics at the slow and fast corners
# A database that meets setup and the hold margin at both corners is written out as it came in.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF)_slow.spef
read_spef -corner fast $::env(SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin $::env(HOLD_MARGIN)

proc figures {} {
  set line {}
  foreach corner {slow fast} {
    lappend line [format "%s setup %.4f hold %.4f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  join $line ", "
}
puts "Repair: before, [figures]"

if {[worst_slack -max] >= 0 && [worst_slack -min] >= $hold_margin} {
  puts "Repair: nothing to do"
  file copy -force $::env(ODB) $::env(OUT)
  exit
}

# cells as they stand before the repair
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair, with the estimates of new wires from the platform's RC settings
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Each new, moved or resized cell's nets lose their wires, so that the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# detailed route of the changed nets, with antenna repair
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args
for {set round 0} {[check_antennas] && $round < 3} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(OUT)
