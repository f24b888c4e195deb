# A placed database that breaks the checks after global placement: two tile banks on top of each other and a cell
# with its supply pin off the grid
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match "u_aft0?u_macro" [$inst getName]]} {
    set location [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if {[string match "u_aft1?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(BAD_ODB)
