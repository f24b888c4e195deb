# Checks after global placement in one mode: every endpoint constrained, every constraint matched, macros placed
# legally and every supply pin connected. Any miss ends the run with an error.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set misses {}

# Queries that find nothing are counted while the constraints are read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command found_by_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [found_by_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $unmatched {
  lappend misses "constraint matches nothing: $query"
}

# endpoints and ports without constraints, loops, clocks
# A spare flop's clock pin sits on its cluster's tie net, so that the flop never switches, and the timer lists it
# as an unclocked register pin even under a case analysis. Such a pin passes only while the tie-low cell of its own
# cluster drives it, and the timer's heading goes with it only when it counts the spare clocks alone.
proc spare_clock {block pin} {
  if {![regexp {^(spare_\d\d)_\d+/CLK$} $pin -> cluster]} {
    return 0
  }
  set inst [$block findInst [lindex [split $pin /] 0]]
  if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      return [expr {[[$driver getMaster] getName] eq "sg13g2_tielo" && [string match ${cluster}_* [$driver getName]]}]
    }
  }
  return 0
}
with_output_to_variable setup {check_setup -verbose}
set lines {}
set spare_clocks 0
foreach line [split [string trim $setup] "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[spare_clock $block $line]} {
    incr spare_clocks
  } else {
    lappend lines $line
  }
}
set heading [expr {$spare_clocks == 1 ? "Warning: There is 1 unclocked register/latch pin."
                                      : "Warning: There are $spare_clocks unclocked register/latch pins."}]
set lines [lsearch -all -inline -not -exact $lines $heading]
foreach line $lines {
  lappend misses "check_setup: $line"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend misses "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend misses "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend misses "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  lappend misses "[llength $macros] macros in place of 6"
}

# supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend misses "grid of $net: $message"
  }
}

set report [open $::env(REPORT) w]
puts $report "checks after global placement with [file tail $::env(SDC)]: [llength $misses] misses"
puts $report "spare flop clocks on their tie nets: $spare_clocks"
foreach miss $misses {
  puts $report $miss
}
close $report
if {[llength $misses]} {
  puts "Placement checks with [file tail $::env(SDC)]: [llength $misses] misses, see $::env(REPORT)"
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  exit 1
}
puts "Placement checks with [file tail $::env(SDC)]: clean, $spare_clocks spare flop clocks on their tie nets"
