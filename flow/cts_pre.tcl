# SRAM clock pins (function and BIST) off the clock while the tree is built; cts_post.tcl hangs both on the tree
# beside the wrapper's capture gate
set block [ord::get_db_block]
set ::sram_clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  [$inst findITerm A_CLK] disconnect
  [$inst findITerm A_BIST_CLK] disconnect
  lappend ::sram_clock_macros [$inst getName]
}
puts "Clock tree: [llength $::sram_clock_macros] SRAM clock pins taken off for the build"
