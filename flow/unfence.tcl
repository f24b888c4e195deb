# The fence holds the upper tile row's wrappers in the tile channel through global placement only. Repair and clock
# buffers join no group, and with the fence kept the legalizer put the channel's clock leaves below the lower row,
# which clocked the upper row's capture flops 0.86 ns late at the slow corner.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
puts "Fences: $removed taken out after global placement"

# scan order of the last placement
source [file join [file dirname [info script]] scan_reorder.tcl]
