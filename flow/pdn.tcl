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

# rails and TopMetal1 straps
# The rails reach TopMetal1 through via stacks at every crossing of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# Each strap lies right over a rail of its own net (VDD one row above the core's lower edge, VSS on the edge, and
# both every other row from there), so it crosses no via stack of the other net, and the stacks of its own rail
# run through it.
# Placed in the grid of the rails, the straps make the grid builder count the rails beside them as cut off and
# refuse the grid, so they form a grid of their own that joins only the TopMetal1 straps.
# A strap on the core's upper edge would stand half outside it, where its TopVia1 cuts are clipped (Cut Short in
# the router), so each net's straps stop at least a row below that edge.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
