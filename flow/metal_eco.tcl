# Metal-only ECO on the routed database: spare cells take up the logic of the table in $SPARE_TABLE, and only the
# nets that gained or lost a pin are routed again. No cell is added, removed, moved or resized, fill included.
read_db $::env(ODB)
source $::env(LAYERS_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# table rows: cluster, instance, master, reach in um, then pin=net pairs up to a ';' and the use
set rows {}
set file [open $::env(SPARE_TABLE)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([^;]+);\s*(.*)$} $line -> cluster name master reach pins use]} {
    error "Spare table: unreadable line: $line"
  }
  lappend rows [list $cluster $name $master $reach $pins $use]
}
close $file
if {$rows eq {}} {
  error "Spare table: no rows in $::env(SPARE_TABLE)"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

global_route -start_incremental

# rewiring
# A spare and its tie net are don't-touch, which odb enforces on connections too, so both are released for the
# edit and marked again after it.
set touched {}
foreach row $rows {
  lassign $row cluster name master reach pins use
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Spare table: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "Spare table: $name is a [[$inst getMaster] getName], not a $master"
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach pair $pins {
    if {![regexp {^([A-Z0-9_]+)=(\S+)$} $pair -> pin net_name]} {
      error "Spare table: bad pin entry $pair for $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Spare table: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set old_keep [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_keep
      dict set touched [$old getName] $old
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch $keep
}

# reach: the farthest cell on the row's data nets, centre to centre in x plus y; clock and reset come from the trees
set reach_off 0
foreach row $rows {
  lassign $row cluster name master reach pins use
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set far 0
  foreach pair $pins {
    regexp {^([A-Z0-9_]+)=(\S+)$} $pair -> pin net_name
    if {$pin in {CLK RESET_B}} continue
    foreach other [[$block findNet $net_name] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      lassign [centre $other_inst] ox oy
      set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  set far [expr {$far / double($dbu)}]
  puts [format "ECO: %-36s %-18s cluster %-3s reach %7.1f um, %s" $name $master $cluster $far $use]
  if {$reach ne "-" && abs($far - $reach) > 1.0} {
    puts "ECO: $name reaches $far um, the table gives $reach um"
    incr reach_off
  }
}
if {$reach_off > 0} {
  error "Spare table: $reach_off reaches differ from the layout"
}

# wires of every touched net go, and those nets are routed again
set count 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
puts "ECO: [llength $rows] cells rewired, $count nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antenna [check_antennas]
puts "ECO: antenna violations after routing: $antenna"
write_db $::env(OUT)
