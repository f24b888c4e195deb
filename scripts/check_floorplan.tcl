# Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets; exits 1 on any miss
set misses {}
proc miss {text} {
  lappend ::misses $text
}

# flow settings, with the make variables that they name
set settings [dict create FLOW_SCRIPTS [file dirname [file normalize $::env(CONFIG)]]]
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    foreach {reference inner} [regexp -all -inline {\$\((\w+)\)} $value] {
      if {[dict exists $settings $inner]} {
        set value [string map [list $reference [dict get $settings $inner]] $value]
      }
    }
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {FLOORPLAN_UTILIZATION CORE_ASPECT MACRO_PLACE_HALO TILE_CHANNEL TILE_MOUTH SCAN_CHAINS SCAN_MAX_HOP
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER STREAM_PIN_ORDER} {
  if {![dict exists $settings $name]} {
    miss "setting $name is missing"
    dict set settings $name 0
  }
}

# layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# outline: the planned aspect, width over height, within 1%, and the planned utilization
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [dict get $settings CORE_ASPECT]
if {$aspect <= 0 || abs($width / $height / $aspect - 1.0) > 0.01} {
  miss [format "core is %.1f x %.1f um, not %s to 1" $width $height $aspect]
}
# Utilization is taken on the floorplan's own cells, from the components of its DEF, before placement adds any.
# Tie cells are left out: the floorplan gives each tied pin its own, and a later repair merges them again. The spare
# clusters are left out too, because the core is sized on the netlist before they are added.
set area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst name] && ![string match sg13g2_tie* $name]
            && ![string match spare_* $inst]} {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $file
set utilization [expr {100.0 * $area / ($width * $height)}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
if {abs($utilization - $target) > 1.0} {
  miss [format "utilization at the floorplan %.1f%% is not near the planned %s%%" $utilization $target]
}

# macros: the tile banks R0 in two rows of one tile pair, the upper one on the north core edge and the lower one
# a channel below it, the banks of a row a mouth apart; the look banks MX in one row on the south core edge, flush
# east; each with its halo
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set tiles {}
set looks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[string match "u_fore*" $name] || [string match "u_aft*" $name]} {
    lappend tiles $inst
    if {[$inst getOrient] ne "R0"} {
      miss "tile bank $name is not R0"
    }
  } elseif {[string match "u_look*" $name]} {
    lappend looks $inst
    if {[$inst getOrient] ne "MX"} {
      miss "look bank $name is not MX"
    }
  } else {
    miss "macro $name is not a tile or look bank"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo yMin]] < $halo_y} {
    miss "macro $name has no halo of $halo_x x $halo_y um"
  }
}
if {[llength $tiles] != 4 || [llength $looks] != 2} {
  miss "[llength $tiles] tile banks and [llength $looks] look banks in place of 4 and 2"
}
proc by_place {a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  expr {$ya != $yb ? $ya - $yb : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set tiles [lsort -command by_place $tiles]
set looks [lsort -command by_place $looks]
proc wrapper {inst} {
  lindex [split [$inst getName] .] 0
}
set upper {}
set lower {}
if {[llength $tiles] == 4} {
  set lower [lrange $tiles 0 1]
  set upper [lrange $tiles 2 3]
  foreach row {upper lower} names {{u_fore0 u_aft0} {u_fore1 u_aft1}} {
    set pair [set $row]
    if {[lmap inst $pair {wrapper $inst}] ne $names} {
      miss "the $row tile row does not hold [join $names { and }], west to east"
    }
    if {[[[lindex $pair 0] getBBox] yMin] != [[[lindex $pair 1] getBBox] yMin]} {
      miss "the $row tile row is not level"
    }
    set mouth [um [expr {[[[lindex $pair 1] getBBox] xMin] - [[[lindex $pair 0] getBBox] xMax]}]]
    if {abs($mouth - [dict get $settings TILE_MOUTH]) > 0.01} {
      miss [format "the banks of the %s tile row stand %.2f um apart, not the planned %s um" $row $mouth \
        [dict get $settings TILE_MOUTH]]
    }
  }
  if {[[[lindex $upper 0] getBBox] yMax] != [$core yMax]} {
    miss "the upper tile row is not on the north core edge"
  }
  set tile_channel [um [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
  if {abs($tile_channel - [dict get $settings TILE_CHANNEL]) > 0.01} {
    miss [format "the tile channel is %.2f um, not the planned %s um" $tile_channel [dict get $settings TILE_CHANNEL]]
  }
}
if {[llength $looks] == 2} {
  foreach inst $looks {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      miss "look bank [$inst getName] is not on the south core edge"
    }
  }
  if {[[[lindex $looks end] getBBox] xMax] != [$core xMax]} {
    miss "the look row does not end at the east core edge"
  }
}
set look_x0 [um [$core xMax]]
foreach inst $looks {
  set look_x0 [expr {min($look_x0, [um [[$inst getBBox] xMin]])}]
}

# keep-outs: a partial band in front of the lower tile row, of the look row and of the stream pins, and over the
# lower row's mouth; the upper row's slot soft-blocked; the upper row's wrappers inside the tile channel. A band may
# be cut round a spare cluster.
set bands {}
set soft {}
set holes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend bands [$blockage getBBox]
  } elseif {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend holes [$inst getBBox]
  }
}
proc covered {boxes holes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  foreach box $holes {
    if {abs($x - [$box xCenter]) < 25 * $::dbu && abs($y - [$box yCenter]) < 25 * $::dbu} {
      return 1
    }
  }
  return 0
}
foreach inst [concat $lower $looks] {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] - round(($halo_y + 1) * $dbu)
                                             : [$box yMax] + round(($halo_y + 1) * $dbu)}]
  foreach share {0.25 0.5 0.75} {
    if {![covered $bands $holes [expr {[$box xMin] + round($share * [$box dx])}] $edge]} {
      miss "no keep-out band in front of the pins of [$inst getName]"
      break
    }
  }
}
foreach row {lower upper} boxes [list $bands $soft] kind {"capped" "soft-blocked"} {
  set pair [set $row]
  if {[llength $pair] != 2} continue
  set x [expr {([[[lindex $pair 0] getBBox] xMax] + [[[lindex $pair 1] getBBox] xMin]) / 2}]
  set y [[[lindex $pair 0] getBBox] yCenter]
  if {[dict get $settings TILE_MOUTH] > 2 * $halo_x && ![covered $boxes $holes $x $y]} {
    miss "the gap between the banks of the $row tile row is not $kind"
  }
}
if {[llength $tiles] == 4} {
  set low [[[lindex $lower 0] getBBox] yMax]
  set high [[[lindex $upper 0] getBBox] yMin]
  set wrappers [lmap macro $upper {wrapper $macro}]
  set outside 0
  foreach inst [$block getInsts] {
    if {[wrapper $inst] ni $wrappers || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      incr outside
    }
  }
  if {$outside} {
    miss "$outside cells of the upper tile row's wrappers stand outside the tile channel"
  }
}

# pins: streams on the south edge in the pin order, clear of the look row; the rest on the west edge
set order {}
set file [open [dict get $settings STREAM_PIN_ORDER]]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file
set previous ""
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    miss "stream port $name is missing"
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    miss "stream pin $name is not on the south edge"
  }
  if {[um [$box xMax]] > $look_x0 - $halo_x} {
    miss [format "stream pin %s at %.2f um lies in front of the look row, which starts at %.2f um" \
      $name [um [$box xCenter]] $look_x0]
  }
  if {$previous ne "" && [$box xCenter] <= $previous} {
    miss "stream pin $name is out of the pin order"
  }
  set previous [$box xCenter]
  if {![covered $bands $holes [$box xCenter] [expr {[$core yMin] + $dbu}]]} {
    miss "no keep-out band in front of stream pin $name"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $order} continue
  if {[[$bterm getBBox] xMin] != [$die xMin]} {
    miss "pin $name is not on the west edge"
  }
}

# routing layers: signals on Metal1 to Metal5, supplies no higher than TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $name] ni $signal_layers} {
    miss "$name is [dict get $settings $name], outside Metal1 to Metal5"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
        miss "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        miss "supply net [$net getName] has wires on TopMetal2"
        break
      }
    }
  }
}

# grid: TopMetal1 straps half a pitch apart with the nets alternating, each the core's height, so every shape there
# comes from the grid script; and every via that the grid builder was asked for is in place
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "supply net $name is missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $name]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set previous ""
foreach strap $straps {
  lassign $strap x0 x1 y0 y1 name
  if {$y0 > [$core yMin] || $y1 < [$core yMax]} {
    miss [format "TopMetal1 shape of %s at x %.2f um spans %.2f to %.2f um, not the core's height" $name [um $x0] \
      [um $y0] [um $y1]]
  }
  if {$previous ne ""} {
    lassign $previous px0 px1 py0 py1 pname
    if {abs([um [expr {$x0 - $px0}]] - 37.8) > 0.01 || $name eq $pname} {
      miss [format "TopMetal1 shape of %s at x %.2f um is off the straps' pitch after %s at %.2f um" $name [um $x0] \
        $pname [um $px0]]
    }
  }
  set previous $strap
}
if {![info exists ::env(PDN_LOG)] || ![file readable $::env(PDN_LOG)]} {
  miss "the grid builder's log is missing"
} else {
  set file [open $::env(PDN_LOG)]
  set text [read $file]
  close $file
  if {![string match "*pdngen*" $text] && ![string match "*PDN-*" $text]} {
    miss "the grid builder's log has no grid builder messages"
  }
  set skipped [regexp -all {PDN-0110} $text]
  if {$skipped} {
    miss "the grid builder could not place $skipped vias (PDN-0110)"
  }
}

# scan: each chain from scan_in[i] to scan_out[i], every scan flop on a chain but the spare flops, which are on none
# The next stop on a chain lies behind at most a few buffers or inverters: a scan flop, the chain's output port,
# or nothing.
proc next_stop {net index} {
  set nets [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set after {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend after [$output getNet]
            }
          }
        }
      }
    }
    set nets $after
  }
  return NULL
}

set chained 0
set lengths {}
set hops {}
for {set index 0} {$index < [dict get $settings SCAN_CHAINS]} {incr index} {
  set stop [next_stop [[$block findBTerm "scan_in\[$index\]"] getNet] $index]
  set length 0
  set previous ""
  set longest 0.0
  while {$stop ni {end NULL} && $length <= $chained + [llength [$block getInsts]]} {
    if {[string match spare_* [$stop getName]]} {
      miss "spare flop [$stop getName] is on scan chain $index"
    }
    lassign [$stop getLocation] x y
    if {$previous ne ""} {
      set hop [um [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]]
      if {$hop > $longest} {
        set longest $hop
        set ends [format "%s (%.0f, %.0f) to %s (%.0f, %.0f)" [lindex $previous 2] [um [lindex $previous 0]] \
          [um [lindex $previous 1]] [$stop getName] [um $x] [um $y]]
      }
    }
    set previous [list $x $y [$stop getName]]
    incr length
    set stop [next_stop [[$stop findITerm Q] getNet] $index]
  }
  if {$longest > [dict get $settings SCAN_MAX_HOP]} {
    miss [format "scan chain %d has a hop of %.1f um, over %s um, from %s" $index $longest \
      [dict get $settings SCAN_MAX_HOP] $ends]
  }
  lappend hops [format %.1f $longest]
  if {$stop ne "end"} {
    miss "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr flops
    }
  } elseif {[[$inst getMaster] findMTerm D] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    miss "flop [$inst getName] has no scan input"
  }
}
if {$chained != $flops} {
  miss "the chains hold $chained of $flops scan flops"
}

puts [format "Floorplan check: core %.1f x %.1f um, utilization %.1f%%, chains %s, longest hops %s um, %d spare flops apart" \
  $width $height $utilization $lengths $hops $spares]
if {[llength $misses]} {
  foreach text $misses {
    puts "MISS $text"
  }
  puts "Floorplan check: [llength $misses] misses"
  exit 1
}
puts "Floorplan check: all targets held"
