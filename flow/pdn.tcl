# Power grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps with the block's supply pins;
# TopMetal2 is left to the chip

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 offset
# A TopMetal1 strap that straddles the edge of a bank's grid gets no Metal5 vias there (PDN-0110 in 4.0, at the
# fore banks' east edge), and a gap between two banks that lacks a strap of one net leaves that net's Metal5
# pieces in the gap to the grid builder, which joined them with a strap of its own. So the offset is chosen to hold
# every strap edge clear of every bank grid's edge, with one strap of each net inside each tile row's gap.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set strap_pitch 75.6
set strap_width 2.2
set grid_halo 1.0
set edges {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $grid_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $grid_halo}]
  lappend edges $x0 $x1
  dict set banks [$inst getName] [list $x0 $x1]
}
set gaps {}
foreach {west east} {u_fore0.u_macro u_aft0.u_macro u_fore1.u_macro u_aft1.u_macro} {
  lappend gaps [list [lindex [dict get $banks $west] 1] [lindex [dict get $banks $east] 0]]
}
set best_offset ""
set best_clearance -1.0
for {set step 0} {$step < 756} {incr step} {
  set offset [expr {$step * 0.1}]
  set clearance 1e9
  foreach edge $edges {
    # ground straps at offset + k * pitch, power straps half a pitch later
    set phase [expr {fmod($edge - $core_x0 - $offset, $strap_pitch / 2.0)}]
    if {$phase < 0} {set phase [expr {$phase + $strap_pitch / 2.0}]}
    set distance [expr {min($phase, $strap_pitch / 2.0 - $phase) - $strap_width / 2.0}]
    set clearance [expr {min($clearance, $distance)}]
  }
  set inside 1
  foreach gap $gaps {
    lassign $gap x0 x1
    foreach net_phase {0.0 0.5} {
      set first [expr {$core_x0 + $offset + $net_phase * $strap_pitch}]
      set k [expr {ceil(($x0 + $strap_width / 2.0 - $first) / $strap_pitch)}]
      if {$first + $k * $strap_pitch + $strap_width / 2.0 > $x1} {set inside 0}
    }
  }
  if {$inside && $clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
if {$best_offset eq "" || $best_clearance < 1.0} {
  error "PDN: no TopMetal1 offset keeps the straps 1 um clear of the bank grids with both nets in each tile gap"
}
puts [format "PDN: TopMetal1 straps at offset %.1f um, %.2f um clear of every bank grid edge" $best_offset $best_clearance]

# rails and TopMetal1 straps
# The rails reach TopMetal1 through via stacks at every crossing of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $best_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# Each strap lies right over a rail of its own net (VDD one row above the core's lower edge, VSS on the edge, and
# both every other row from there), so it crosses no via stack of the other net, and the stacks of its own rail
# run through it.
# Placed in the grid of the rails, the straps make the grid builder count the rails beside them as cut off and
# refuse the grid, so they form a grid of their own that joins only the TopMetal1 straps.
# A strap on the core's upper edge would stand half outside it, where its TopVia1 cuts are clipped (Cut Short in
# the router), so each net's straps stop at least a row below that edge.
set row [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set rows [expr {round([[[ord::get_db_block] getCoreArea] dy] / double($dbu) / $row)}]
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch [expr {20 * $row}] -offset $row -nets VDD \
  -number_of_straps [expr {($rows - 2) / 20 + 1}]
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch [expr {20 * $row}] -offset [expr {10 * $row}] -nets VSS \
  -number_of_straps [expr {($rows - 11) / 20 + 1}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run north to south on Metal4. Straps every 10 um alternate between the nets, so each
# VDD! pin in the 38.8 um band at the pin edge, each VDDARRAY! pin above it and each VSS! pin gets vias.
# The grid keeps 1 um round each SRAM, so that the rails just outside its halo still get via stacks.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
