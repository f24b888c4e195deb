# Pins: the streams on the south edge in the tile DMA's order, west of the look row; the rest on the west edge
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# stream order
set order {}
set file [open $::env(STREAM_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file
set streams [lsort [lmap port [get_ports {s_axis_* m_axis_*}] {get_full_name $port}]]
if {[lsort $order] ne $streams} {
  error "The pin order file does not list each stream port exactly once"
}

# The window ends a halo short of the look row, which stands against the east core edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set look_row [expr {-2 * $halo_x}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match "u_look*u_macro" [$inst getName]]} {
    set look_row [expr {$look_row + [[$inst getMaster] getWidth] / double($dbu) + 2 * $halo_x}]
  }
}
set window_end [expr {[$core xMax] / double($dbu) - $look_row - $halo_x}]

# Five Metal2 tracks between stream pins, from about 10 um off the south-west corner
set track [expr {[[$tech findLayer Metal2] getPitchX] / double($dbu)}]
set pitch [expr {5 * $track}]
set x [expr {$die_x0 + ceil(10.0 / $track) * $track}]
set last [expr {$x + ([llength $order] - 1) * $pitch}]
if {$last + $pitch / 2 > $window_end} {
  error [format "Stream pins reach %.2f um, past the end of their window at %.2f um" $last $window_end]
}
puts [format "Stream pins: %d from %.2f to %.2f um, window ends at %.2f um" [llength $order] $x $last $window_end]
foreach port $order {
  place_pin -pin_name $port -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# West edge, centred, ten Metal3 tracks apart
set west {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en
  test_mode rst_n clk ring_clk ring_rst_n ring_sin ring_shift ring_load ring_sout
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  mbist_start mbist_done mbist_fail[0] mbist_fail[1] mbist_fail[2] mbist_fail[3] mbist_fail[4] mbist_fail[5]}
set pitch [expr {10 * [[$tech findLayer Metal3] getPitchY] / double($dbu)}]
set y [expr {($die_y0 + $die_y1 - ([llength $west] - 1) * $pitch) / 2}]
foreach port $west {
  place_pin -pin_name $port -layer Metal3 -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

if {![all_pins_placed]} {
  error "Some ports have no place on the south or west edge"
}
