# ECO of release 1.2 on the routed layout of release 1.1: power recovery by sizing, delay cells on short input
# paths, hold repair, spare-cell clusters, then incremental routing and fill. No cell of the start moves.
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
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_floor $::env(SETUP_FLOOR)
set hold_margin $::env(HOLD_MARGIN)

proc figures {} {
  set line {}
  foreach corner {slow fast} {
    lappend line [format "%s setup %.4f hold %.4f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  join $line ", "
}
puts "ECO: start, [figures]"

# cells of the start, fill aside
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# delay cells on input paths short of hold in the setting of the timing views
set count 0
set file [open $::env(HOLD_LIST)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line port pin slack
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "Input hold list: no single pin $pin"
  }
  set register [$block findInst [file dirname $pin]]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell $::env(HOLD_CELL) -load_pins $load -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name input_hold_$count -net_name input_hold_$count
  incr count
}
close $file
puts "ECO: $count delay cells on input paths, [figures]"

# Registers keep their size throughout, so that no clock net is routed again.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend registers $inst
  }
}

# power recovery
# The router's own recovery overshoots its aim near the worst path and then takes itself back (RSZ-9930 at 0.28
# and 0.30 ns), so cells are stepped down here one size at a time. A step stays where every pin of the cell keeps
# the setup aim, neither the cell nor the drivers of its inputs lose hold below the margin, and no slew, load or
# fanout limit breaks. Clock tree cells, registers, drivers of SRAM pins and cells without a smaller size stay as
# they are. A register of another size would have its clock net routed again, which moves the insertion delay that
# the chip times against, for 0.013 mW.
# The SRAMs' data pins allow 0.595 ns of slew at the slow corner, and after routing, downsized drivers of A_DIN
# reached 0.66 ns where this session's estimate stayed within the limit.
set sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_.*)_(\d+)$} [$master getName] -> family size]
        && [$master getName] ni $::env(DONT_USE_CELLS)} {
      dict lappend sizes $family $size
    }
  }
}

proc smaller {name} {
  global sizes
  if {![regexp {^(sg13g2_.*)_(\d+)$} $name -> family size] || ![dict exists $sizes $family]} {
    return ""
  }
  set best ""
  foreach other [dict get $sizes $family] {
    if {$other < $size && ($best eq "" || $other > $best)} {
      set best $other
    }
  }
  expr {$best eq "" ? "" : "${family}_$best"}
}

proc pin_of {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [list [pin_of $iterm]]
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend pins [pin_of $driver]
      }
    } else {
      set setup [expr {min($setup, [get_property [pin_of $iterm] slack_max])}]
    }
    foreach pin $pins {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {[$iterm isInputSignal]} {
      set setup [expr {min($setup, [get_property [pin_of $iterm] slack_max])}]
    }
  }
  list $setup $hold
}

set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || [smaller [[$inst getMaster] getName]] eq ""} {
    continue
  }
  set skip 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[sta::is_clock [pin_of $iterm]]} {
      set skip 1
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
          set skip 1
        }
      }
    }
  }
  if {!$skip} {
    lappend candidates $inst
  }
}
set stepped 0
foreach inst $candidates {
  while {[set next [smaller [[$inst getMaster] getName]]] ne ""} {
    set old [$inst getMaster]
    lassign [slacks $inst] setup_before hold_before
    $inst swapMaster [[ord::get_db] findMaster $next]
    lassign [slacks $inst] setup hold
    set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [sta::max_fanout_violation_count]]
    if {$setup < $setup_floor || $hold < min($hold_margin, $hold_before) || $electrical ne $electrical_before} {
      $inst swapMaster $old
      break
    }
    incr stepped
  }
}
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
if {$electrical ne $electrical_before} {
  error "Power recovery: slew, capacitance and fanout violations went from $electrical_before to $electrical"
}
puts "ECO: power recovery, [llength $candidates] cells above the smallest size, $stepped steps down, [figures]"

# The repair may shift cells: each goes back to its place, and one that came out wider keeps its size only where
# its row has room there.
proc row_spans {block {only {}}} {
  set spans {}
  foreach inst [$block getInsts] {
    if {$only ne {} && ![dict exists $only [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $spans
}
proc fits {inst spans} {
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} {
    return 0
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1 name
    if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      return 0
    }
  }
  return 1
}
proc put_back {block start} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
}

# A swap of masters keeps the origin, which for a mirrored cell is not its lower left corner, so every cell is put
# back again after the swaps.
proc keep_in_place {block start} {
  put_back $block $start
  set spans [row_spans $block $start]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    set old [lindex [dict get $start $name] 3]
    set master [$inst getMaster]
    if {[$master getName] eq $old} {
      continue
    }
    set old_master [[ord::get_db] findMaster $old]
    if {[$master getWidth] > [$old_master getWidth] && ![fits $inst $spans]} {
      $inst swapMaster $old_master
      incr reverted
    }
  }
  put_back $block $start
  return $reverted
}
puts "ECO: [keep_in_place $block $start] wider cells without room sized back"

# Sizing cells back can leave paths under the floor. Setup repair then mends them, and its own wider cells go
# through the same test, for at most three rounds.
for {set round 0} {$round < 3 && [worst_slack -max -corner slow] < $setup_floor} {incr round} {
  repair_timing -setup -setup_margin $setup_floor -skip_buffer_removal -skip_placing_again
  puts "ECO: setup round [expr {$round + 1}], [figures], [keep_in_place $block $start] wider cells sized back"
}

# Every cell of the start is held in place from here on.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Hold repair in the flow's own setting, only for ends under the margin: the layout of 1.1 meets it, and the
# repair would otherwise pad narrow ends beyond it.
if {[worst_slack -min -corner slow] < $hold_margin || [worst_slack -min -corner fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor -hold_missed_only
  puts "ECO: after hold repair, [figures]"
  puts "ECO: [keep_in_place $block $start] wider cells without room sized back"
}

foreach inst $registers {
  $inst setDoNotTouch 0
}

# New cells find free sites; the start's cells are locked and stay.
detailed_placement
check_placement -verbose

# spare-cell clusters
# A grid of candidate places whose Manhattan reach covers the core; a place on a macro moves to the macro's
# nearer edge when that is within half a pitch, else it is dropped.
set mix {}
set file [open $::env(SPARE_MIX)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line master number
  for {set k 0} {$k < $number} {incr k} {
    lappend mix $master
  }
}
close $file

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set keepout_x 25.0
set keepout_y 20.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set keep 1
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x < $x0 - $keepout_x || $x > $x1 + $keepout_x || $y < $y0 - $keepout_y || $y > $y1 + $keepout_y} {
        continue
      }
      set above [expr {$y1 + $keepout_y}]
      set below [expr {$y0 - $keepout_y}]
      set moved [expr {abs($above - $y) < abs($y - $below) ? $above : $below}]
      if {abs($moved - $y) <= $pitch_y / 2 && $moved > $core_y0 && $moved < $core_y1} {
        set y $moved
      } else {
        set keep 0
      }
    }
    if {$keep} {
      lappend places [list $x $y]
    }
  }
}

# Each cluster's cells go, largest first, to the free sites nearest its centre, away from the macros' halos and the
# partial placement blockages. One tie-low cell holds every input of the cluster, and the outputs stay open. The
# tie-high cell is a free constant for a later fix.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set halo 5.0
set keepouts {}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set spans [row_spans $block]

proc free_place {spans x y width reach} {
  global block dbu keepouts site_width row_height
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {[$box yMin] / double($dbu)}]
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    set taken {}
    if {[dict exists $spans [$box yMin]]} {
      foreach span [dict get $spans [$box yMin]] {
        lappend taken [list [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
      }
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$row_y + $row_height > $y0 && $row_y < $y1} {
        lappend taken [list $x0 $x1]
      }
    }
    set taken [lsort -real -index 0 $taken]
    set left $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      set right [expr {min($x0, $row_x1)}]
      if {$right - $left >= $width - 1e-6} {
        set spot [expr {max($left, min($x - $width / 2, $right - $width))}]
        set spot [expr {$row_x0 + ceil(($spot - $row_x0) / $site_width - 1e-6) * $site_width}]
        if {$spot + $width <= $right + 1e-6} {
          set cost [expr {abs($spot + $width / 2 - $x) + $dy}]
          if {$cost <= $reach && ($best eq {} || $cost < [lindex $best 0])} {
            set best [list $cost $spot $row]
          }
        }
      }
      set left [expr {max($left, $x1)}]
    }
  }
  return $best
}

# Each cluster's whole mix must fit within 20 um (Manhattan) of one centre. The centre is the grid place or, where
# that is too crowded, the nearest point in steps of 10 um that has room, up to half a pitch away.
set by_width [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
}}} $mix]
set cluster_reach 20.0
set offsets {}
for {set dx [expr {-int($pitch_x / 20) * 10}]} {$dx <= $pitch_x / 2} {incr dx 10} {
  for {set dy [expr {-int($pitch_y / 20) * 10}]} {$dy <= $pitch_y / 2} {incr dy 10} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $offsets]]]

proc fit_cluster {x y} {
  global spans by_width cluster_reach dbu
  set local $spans
  set spots {}
  foreach master_name $by_width {
    set master [[ord::get_db] findMaster $master_name]
    set width [expr {[$master getWidth] / double($dbu)}]
    set found [free_place $local $x $y $width $cluster_reach]
    if {$found eq {}} {
      return {}
    }
    lassign $found cost spot row
    set x0 [expr {round($spot * $dbu)}]
    set row_y [[$row getBBox] yMin]
    dict lappend local $row_y [list $x0 [expr {$x0 + [$master getWidth]}] spare]
    lappend spots [list $master $x0 $row]
  }
  return [list $local $spots]
}

set cluster 0
foreach place $places {
  lassign $place x y
  set fit {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    set fit [fit_cluster [expr {$x + $dx}] [expr {$y + $dy}]]
    if {$fit ne {}} {
      break
    }
  }
  if {$fit eq {}} {
    error "No room for spare cluster $cluster near $x $y"
  }
  lassign $fit spans spots
  set tag [format %02d $cluster]
  set low [odb::dbNet_create $block spare_${tag}_low]
  set cells {}
  set index 0
  foreach spot $spots {
    lassign $spot master x0 row
    set inst [odb::dbInst_create $block $master spare_${tag}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr index
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $low
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  incr cluster
}
puts "ECO: $cluster spare clusters of [llength $mix] cells"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      puts "ECO: $name moved"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr moved
    puts "ECO: $name removed"
  }
}
if {$moved} {
  error "$moved cells of the start moved or went"
}

# Each new or resized cell's nets lose their wires, so that the router draws them again.
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[lindex [dict get $start $name] 3] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "Clock net $name would be routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added, $resized resized, [dict size $touched] nets to route again"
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
puts "ECO: end, [figures]"
write_db $::env(OUT)
