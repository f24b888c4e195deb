# Macros: the tile banks in two rows of one tile pair each, centred on the north core edge with their pins south, and
# the look banks in one row on the south core edge, flush east, with their pins north. The tile channel opens in
# front of the upper row's pins; flow/keepouts.tcl shapes it once the macros are fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Macros side by side stand two halos apart, so that no channel for cells opens between them.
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

# tile rows
# Each row holds the fore and aft bank of one tile, which the reader reads together. The banks of a row stand
# TILE_MOUTH apart, so that the tile channel also opens south through the lower row, halfway along it.
set tile_channel $::env(TILE_CHANNEL)
set mouth [expr {max($::env(TILE_MOUTH), $gap)}]
set tile_rows {}
set y $core_y1
foreach pair {{u_fore0 u_aft0} {u_fore1 u_aft1}} {
  set row [lmap wrapper $pair {bank_macro $block $wrapper}]
  lassign [macro_size [lindex $row 0]] tile_width tile_height
  set row_width [expr {[llength $row] * $tile_width + ([llength $row] - 1) * $mouth}]
  if {$row_width + 2 * $halo_x > $core_x1 - $core_x0} {
    error [format "A tile row (%.1f um) does not fit the core (%.1f um)" $row_width [expr {$core_x1 - $core_x0}]]
  }
  set y [snap [expr {$y - $tile_height}]]
  set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}]]
  foreach inst $row {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set x [snap [expr {$x + $tile_width + $mouth}]]
  }
  lappend tile_rows $row
  set y [expr {$y - $tile_channel}]
}

# look row, flush with the east core edge
set looks [lmap wrapper {u_look0 u_look1} {bank_macro $block $wrapper}]
lassign [macro_size [lindex $looks 0]] look_width look_height
set x [snap [expr {$core_x1 - [llength $looks] * $look_width - ([llength $looks] - 1) * $gap}]]
foreach inst $looks {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  set x [expr {$x + $look_width + $gap}]
}

# halos
set tiles [concat {*}$tile_rows]
foreach inst [concat $tiles $looks] {
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
