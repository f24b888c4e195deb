# Spare-cell clusters on free sites of the floorplan, fixed before placement so that the logic is placed round them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mix of one cluster, widest cells first
set mix {}
set file [open $::env(SPARE_MIX)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line name number
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Spare master $name is in no library"
  }
  for {set k 0} {$k < $number} {incr k} {
    lappend mix [list $master [$master getWidth]]
  }
}
close $file
set mix [lsort -integer -decreasing -index 1 $mix]

# grid over the core
# A place on a macro moves to the macro's pin edge, 20 um clear of it, where the cells that a fix would join stand,
# or else to its other edge, when that is within half a pitch; it is dropped otherwise. A macro on the core's edge
# is handled below.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set clear_x 25.0
set clear_y 20.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pin_y [[$iterm getBBox] yMin]
      }
    }
    set pins_above [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]) > [$box yCenter]}]
    lappend macros [concat [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}] $pins_above]
  }
}

# A macro on the core's north or south edge leaves a corner there that its pin edge does not reach, so a place on
# it within half a pitch of an end that faces free core moves beside that end first.
proc free_end {macros x0 y0 x1 y1 side} {
  foreach other $macros {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 == $x0 && $oy0 == $y0} continue
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$side < $x0 ? ($ox1 > $side && $ox0 < $x0) : ($ox0 < $side && $ox1 > $x1)} {
      return 0
    }
  }
  return 1
}

set places {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set keep 1
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 pins_above
      if {$x < $x0 - $clear_x || $x > $x1 + $clear_x || $y < $y0 - $clear_y || $y > $y1 + $clear_y} continue
      set moves {}
      if {abs($y1 - $core_y1) < 1.0 || abs($y0 - $core_y0) < 1.0} {
        foreach side [list [expr {$x0 - $clear_x}] [expr {$x1 + $clear_x}]] {
          if {abs($side - $x) <= $pitch_x / 2 && $side > $core_x0 && $side < $core_x1
              && [free_end $macros $x0 $y0 $x1 $y1 $side]} {
            lappend moves [list $side $y]
          }
        }
      }
      set sides [list [expr {$y1 + $clear_y}] [expr {$y0 - $clear_y}]]
      if {!$pins_above} {
        set sides [lreverse $sides]
      }
      foreach moved $sides {
        if {abs($moved - $y) <= $pitch_y / 2 && $moved > $core_y0 && $moved < $core_y1} {
          lappend moves [list $x $moved]
        }
      }
      set keep [llength $moves]
      if {$keep} {
        lassign [lindex $moves 0] x y
      }
    }
    if {$keep} {
      lappend places [list $x $y]
    } else {
      incr dropped
    }
  }
}

# sites taken in each row: placed cells, the macros with their halos, and the hard placement blockages
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set margin_x [expr {[[$inst getMaster] getType] eq "BLOCK" ? round($halo_x * $dbu) : 0}]
  set margin_y [expr {[[$inst getMaster] getType] eq "BLOCK" ? round($halo_y * $dbu) : 0}]
  lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
# A partial or soft blockage only keeps the logic out of an area or caps its density, and a cluster adds little to
# it, so clusters may stand in the channels and bands.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      dict lappend taken [$box yMin] [list $x0 $x1]
    }
  }
}

# The free site nearest a point (dbu) for a cell of the given width, within the reach (Manhattan, cell centre to
# point), as {cost x row}, or nothing.
proc spare_site {site_rows taken x y width reach} {
  set best {}
  foreach site_row $site_rows {
    set box [$site_row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$dy > $reach} continue
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set site [$site_row getSpacing]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set left $row_x0
    foreach span [lsort -integer -index 0 [concat $spans [list [list $row_x1 $row_x1]]]] {
      lassign $span x0 x1
      set right [expr {min($x0, $row_x1)}]
      if {$right - $left >= $width} {
        set spot [expr {max($left, min(round($x - $width / 2.0), $right - $width))}]
        set spot [expr {$row_x0 + (($spot - $row_x0 + $site - 1) / $site) * $site}]
        set cost [expr {abs($spot + $width / 2.0 - $x) + $dy}]
        if {$spot + $width <= $right && $cost <= $reach && ($best eq {} || $cost < [lindex $best 0])} {
          set best [list $cost $spot $site_row]
        }
      }
      set left [expr {max($left, $x1)}]
    }
  }
  return $best
}

# Every cell of the mix at a free site within the reach of one centre, as {taken spots}, or nothing.
proc spare_cluster {site_rows taken mix x y reach} {
  set spots {}
  foreach cell $mix {
    lassign $cell master width
    set found [spare_site $site_rows $taken $x $y $width $reach]
    if {$found eq {}} {
      return {}
    }
    lassign $found cost spot site_row
    dict lappend taken [[$site_row getBBox] yMin] [list $spot [expr {$spot + $width}]]
    lappend spots [list $master $spot $site_row]
  }
  return [list $taken $spots]
}

# Where a grid place has no room, the centre moves in steps of 10 um to the nearest point that has, up to half a
# pitch away.
set reach [expr {round(20.0 * $dbu)}]
set offsets {}
for {set dx [expr {-int($pitch_x / 20) * 10}]} {$dx <= $pitch_x / 2} {incr dx 10} {
  for {set dy [expr {-int($pitch_y / 20) * 10}]} {$dy <= $pitch_y / 2} {incr dy 10} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $offsets]]]

# clusters
# One tie-low cell holds every input of the cluster, the flop's clock and reset included, and the outputs stay
# open. The tie-high cell is a free constant for a later fix. Every spare cell and tie net is don't-touch, so that
# no repair sizes, buffers or removes them.
set site_rows [$block getRows]
set cluster 0
set moved 0
foreach place $places {
  lassign $place x y
  set fit {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    set fit [spare_cluster $site_rows $taken $mix [expr {round(($x + $dx) * $dbu)}] \
      [expr {round(($y + $dy) * $dbu)}] $reach]
    if {$fit ne {}} break
  }
  if {$fit eq {}} {
    error [format "No room for spare cluster %d near %.1f, %.1f um" $cluster $x $y]
  }
  if {$distance > 0} {
    incr moved
  }
  lassign $fit taken spots

  set tag [format %02d $cluster]
  set low [odb::dbNet_create $block spare_${tag}_low]
  set index 0
  foreach spot $spots {
    lassign $spot master spot site_row
    set inst [odb::dbInst_create $block $master spare_${tag}_$index]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $spot [[$site_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {[$master getName] eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setDoNotTouch 1
    incr index
  }
  $low setDoNotTouch 1
  incr cluster
}

# The detailed placer refuses fixed cells under a partial blockage, so each one that holds a cluster is cut round the
# cluster's bounding box.
proc cut_out {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
  }
  return $pieces
}

set holes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend corners [lindex [split [$inst getName] _] 1] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {tag boxes} $corners {
  lappend holes [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
set cut 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density == 0} continue
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach hole $holes {
    set pieces [cut_out $pieces $hole]
  }
  if {[llength $pieces] == 1} continue
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    create_blockage -region [lmap value $piece {expr {$value / double($dbu)}}] -max_density $density
  }
  incr cut
}

global_connect
puts "Spares: $cluster clusters of [llength $mix] cells, $moved off their grid place, $dropped grid places dropped,\
  $cut partial blockages cut round them"
