# A placed database that breaks the checks after global placement: two tile banks on top of each other, a cell
# with its supply pin off the grid and a spare flop clocked from the tie net of another cluster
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

# The spare and the tie nets are don't-touch, which the database holds to on every connection.
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set spare $inst
  }
}
set other [$block findNet spare_01_low]
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
$other setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $other

write_db $::env(BAD_ODB)
