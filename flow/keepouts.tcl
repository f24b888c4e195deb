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
  lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found
}

# The macro placer soft-blocks the look channel whole, as a narrow passage. The channels get a density cap of our
# own instead, so that the look bank's capture flops can stand in front of its pins.
set macro_boxes {}
foreach inst [macros_of $block *] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $macro_boxes} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}

# channels and bands
# The channels take cells at a lower density, and the band in front of every other pin edge and of the stream pins
# only partly, which leaves room for the wires that leave them.
set band 20.0
set band_density 60
set channel_density $::env(CHANNEL_DENSITY)

set tiles [macros_of $block *u_fore*]
lappend tiles {*}[macros_of $block *u_aft*]
set lower_y1 [tcl::mathfunc::min {*}[lmap inst $tiles {edge $inst yMax}]]
set upper_y0 [tcl::mathfunc::max {*}[lmap inst $tiles {edge $inst yMin}]]
set tile_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $tiles {edge $inst xMin}]] - $halo_x}]
set tile_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $tiles {edge $inst xMax}]] + $halo_x}]
set lower_y0 [expr {[tcl::mathfunc::min {*}[lmap inst $tiles {edge $inst yMin}]] - $halo_y}]
create_blockage -region [list $tile_x0 [expr {$lower_y1 + $halo_y}] $tile_x1 [expr {$upper_y0 - $halo_y}]] \
  -max_density $channel_density
create_blockage -region [list $tile_x0 [expr {$lower_y0 - $band}] $tile_x1 $lower_y0] -max_density $band_density

set looks [macros_of $block *u_look*]
set look_x0 [expr {[edge [lindex $looks 0] xMin] - $halo_x}]
create_blockage -region [list $look_x0 [expr {[edge [lindex $looks 0] yMax] + $halo_y}] \
  $core_x1 [expr {[edge [lindex $looks 1] yMin] - $halo_y}]] -max_density $channel_density
set look_y1 [expr {[edge [lindex $looks 1] yMax] + $halo_y}]
create_blockage -region [list $look_x0 $look_y1 $core_x1 [expr {$look_y1 + $band}]] -max_density $band_density

set stream_x1 $core_x0
foreach port [get_ports {s_axis_* m_axis_*}] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set stream_x1 [expr {max($stream_x1, [$box xMax] / double($dbu))}]
}
create_blockage -region [list $core_x0 $core_y0 [expr {min($stream_x1 + $band, $look_x0)}] [expr {$core_y0 + $band}]] \
  -max_density $band_density
puts "Keep-outs: $removed passage blockages of the macro placer taken out, two channels and three bands capped"
