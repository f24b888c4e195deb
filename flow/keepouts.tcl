# Keep-outs in front of the macros' pins and of the stream pins, once the macros are fixed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc edge {inst side} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  expr {[$box $side] / double($dbu)}
}

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# tile rows
set tiles [concat [macros_of $block *u_fore*] [macros_of $block *u_aft*]]
set lower_y1 [tcl::mathfunc::min {*}[lmap inst $tiles {edge $inst yMax}]]
set upper_y0 [tcl::mathfunc::max {*}[lmap inst $tiles {edge $inst yMin}]]
set upper {}
set lower {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles] {
  if {[edge $inst yMin] == $upper_y0} {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}
set tile_x0 [expr {[edge [lindex $lower 0] xMin] - $halo_x}]
set tile_x1 [expr {[edge [lindex $lower end] xMax] + $halo_x}]
set lower_y0 [expr {[edge [lindex $lower 0] yMin] - $halo_y}]

# bands
# The band in front of the lower tile row, of the look row and of the stream pins takes cells only partly, which
# leaves room for the wires that leave them.
set band 20.0
set band_density 60
create_blockage -region [list $tile_x0 [expr {$lower_y0 - $band}] $tile_x1 $lower_y0] -max_density $band_density

# mouths between the banks of a row
# The lower row's mouth carries the upper row's inner pins down to the reader, so it is capped like a band. The
# upper row's slot ends at the core edge and is kept for wires.
set mouth_x0 [expr {[edge [lindex $lower 0] xMax] + $halo_x}]
set mouth_x1 [expr {[edge [lindex $lower 1] xMin] - $halo_x}]
if {$mouth_x1 > $mouth_x0} {
  create_blockage -region [list $mouth_x0 $lower_y0 $mouth_x1 [expr {$lower_y1 + $halo_y}]] -max_density $band_density
}
set slot_x0 [expr {[edge [lindex $upper 0] xMax] + $halo_x}]
set slot_x1 [expr {[edge [lindex $upper 1] xMin] - $halo_x}]
if {$slot_x1 > $slot_x0} {
  create_blockage -region [list $slot_x0 [expr {$upper_y0 - $halo_y}] $slot_x1 [expr {[edge [lindex $upper 0] yMax]}]] -soft
}

# The upper row's bank wrappers, with the flops that capture the read data, must stand in the tile channel, in
# front of their pins. Left free, the placer draws them toward the reader below the lower row, and each read then
# runs round that row. The detailed placer finds no room for a fence under a partial blockage, so the channel has
# no density cap.
set fence [odb::dbRegion_create $block tile_channel]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [expr {round($tile_x0 * $dbu)}] [expr {round(($lower_y1 + $halo_y) * $dbu)}] \
  [expr {round($tile_x1 * $dbu)}] [expr {round(($upper_y0 - $halo_y) * $dbu)}]
set group [odb::dbGroup_create $fence tile_channel]
set wrappers [lmap macro $upper {lindex [split [$macro getName] .] 0}]
set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {[lindex [split [$inst getName] .] 0] in $wrappers} {
    $group addInst $inst
    incr fenced
  }
}

# look row and stream pins
set looks [macros_of $block *u_look*]
set look_x0 [expr {[edge [lindex $looks 0] xMin] - $halo_x}]
set look_y1 [expr {[edge [lindex $looks 0] yMax] + $halo_y}]
create_blockage -region [list $look_x0 $look_y1 $core_x1 [expr {$look_y1 + $band}]] -max_density $band_density

set stream_x1 $core_x0
foreach port [get_ports {s_axis_* m_axis_*}] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set stream_x1 [expr {max($stream_x1, [$box xMax] / double($dbu))}]
}
create_blockage -region [list $core_x0 $core_y0 [expr {min($stream_x1 + $band, $look_x0)}] [expr {$core_y0 + $band}]] \
  -max_density $band_density
puts [format "Keep-outs: bands capped, mouth %.1f um wide, %d cells of the upper tile row fenced into its channel" \
  [expr {max(0.0, $mouth_x1 - $mouth_x0)}] $fenced]
