# An antenna diode on the net of every input port, placed in the core beside the pin
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "No sg13g2_antennanp in the libraries"
}

proc overlaps {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[lindex $box 0] < $x1 && $x0 < [lindex $box 2] && [lindex $box 1] < $y1 && $y0 < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

proc distance {box pin} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x0 - [$pin xMax], [$pin xMin] - $x1) + max(0, $y0 - [$pin yMax], [$pin yMin] - $y1)}
}

# places taken: blockages, the bands of low density in front of the pins included, and macros with their halos
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin])}]
  lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
}

# Each diode goes on the nearest free site in front of its pin and is held there, and the legalizer then moves any
# cell that it overlaps. The legalizer treats the bands in front of the stream pins as blocked, so their diodes
# stand just behind the band.
set width [$diode_master getWidth]
set diodes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "Input [$bterm getName] has no net"
  }
  set pin [$bterm getBBox]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set sites [expr {([$row_box xMax] - [$row_box xMin] - $width) / $site}]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2 - [$row_box xMin]}]
    set x [expr {[$row_box xMin] + max(0, min($sites, round(double($x) / $site))) * $site}]
    set box [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
    if {[overlaps $box $taken]} continue
    if {$best eq "" || [distance $box $pin] < [distance [lindex $best 1] $pin]} {
      set best [list $row $box]
    }
  }
  if {$best eq ""} {
    error "No free site in front of [$bterm getName]"
  }
  lassign $best row box

  set name "[string map {\[ _ \] {}} [$bterm getName]]_diode"
  set diode [odb::dbInst_create $block $diode_master $name]
  if {$diode eq "NULL"} {
    error "Could not make $name"
  }
  $diode setOrient [$row getOrient]
  $diode setLocation {*}[lrange $box 0 1]
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  lappend taken $box
  lappend diodes [list $diode $bterm]
}

# Later repairs remove or rebuild cells that were put in by hand unless they are marked.
set_dont_touch [get_cells [lmap entry $diodes {[lindex $entry 0] getName}]]
detailed_placement

set farthest 0.0
set farthest_pin ""
foreach entry $diodes {
  lassign $entry diode bterm
  set cell [$diode getBBox]
  set distance [distance [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] [$bterm getBBox]]
  set distance [expr {double($distance) / [$block getDbUnitsPerMicron]}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_pin [$bterm getName]
  }
}
puts [format "Input diodes: %d placed, the farthest %.2f um from its pin (%s)" [llength $diodes] $farthest \
  $farthest_pin]
