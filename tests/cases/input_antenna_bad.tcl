# The final database without the diode of ring_load, which the input antenna check must fail
read_db $::env(ODB)
set block [ord::get_db_block]
set diodes {}
foreach iterm [[[$block findBTerm ring_load] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    lappend diodes [$iterm getInst]
  }
}
if {[llength $diodes] != 1} {
  error "ring_load has [llength $diodes] diodes, expected 1"
}
[lindex $diodes 0] setDoNotTouch 0
odb::dbInst_destroy [lindex $diodes 0]
write_db $::env(BAD_ODB)
