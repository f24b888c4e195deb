# Scan flops in place of the plain ones, before the power grid; chains are stitched after the first placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp twin]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"
