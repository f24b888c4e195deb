# Macros: tile banks in a row on the north core edge (pins south), look banks on the south edge at the east end
# (pins north), with thin halos at their edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Macros in a row stand two halos apart, so that no channel for cells opens between them.
set gap [expr {2 * $halo_x}]

proc bank_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "No macro inside $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value} {
  set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {round($value / $grid) * $grid}
}

# tile row, centred
set tiles [lmap wrapper {u_fore0 u_fore1 u_aft0 u_aft1} {bank_macro $block $wrapper}]
lassign [macro_size [lindex $tiles 0]] tile_width tile_height
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $gap}]
if {$row_width + 2 * $halo_x > $core_x1 - $core_x0} {
  error [format "The tile row (%.1f um) does not fit the core (%.1f um)" $row_width [expr {$core_x1 - $core_x0}]]
}
set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}]]
set y [snap [expr {$core_y1 - $tile_height}]]
foreach inst $tiles {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $tile_width + $gap}]
}

# look row, flush with the east edge
set looks [lmap wrapper {u_look0 u_look1} {bank_macro $block $wrapper}]
lassign [macro_size [lindex $looks 0]] look_width look_height
set x [snap [expr {$core_x1 - [llength $looks] * $look_width - ([llength $looks] - 1) * $gap}]]
foreach inst $looks {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  set x [expr {$x + $look_width + $gap}]
}

# halos
foreach inst [concat $tiles $looks] {
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Cells may fill only part of the band in front of each pin edge and of the stream pins, which leaves room for
# the wires that leave them.
set band 20.0
set band_density 60
set tile_x0 [expr {[[[lindex $tiles 0] getBBox] xMin] / double($dbu) - $halo_x}]
set tile_x1 [expr {[[[lindex $tiles end] getBBox] xMax] / double($dbu) + $halo_x}]
set tile_y0 [expr {[[[lindex $tiles 0] getBBox] yMin] / double($dbu) - $halo_y}]
create_blockage -region [list $tile_x0 [expr {$tile_y0 - $band}] $tile_x1 $tile_y0] -max_density $band_density
set look_x0 [expr {[[[lindex $looks 0] getBBox] xMin] / double($dbu) - $halo_x}]
set look_y1 [expr {[[[lindex $looks 0] getBBox] yMax] / double($dbu) + $halo_y}]
create_blockage -region [list $look_x0 $look_y1 $core_x1 [expr {$look_y1 + $band}]] -max_density $band_density
set stream_x1 $core_x0
foreach port [get_ports {s_axis_* m_axis_*}] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set stream_x1 [expr {max($stream_x1, [$box xMax] / double($dbu))}]
}
create_blockage -region [list $core_x0 $core_y0 [expr {min($stream_x1 + $band, $look_x0)}] [expr {$core_y0 + $band}]] \
  -max_density $band_density

# A channel between the tile row and the core edge that is too narrow to route out of gets no cells.
foreach {x0 x1} [list $core_x0 $tile_x0 $tile_x1 $core_x1] {
  if {$x1 - $x0 < 3 * $band} {
    create_blockage -region [list $x0 [expr {$tile_y0 - $band}] $x1 $core_y1] -soft
  }
}
