# Netlist of a stage's database, without the ports named in DROP_PORTS
read_db $::env(ODB)
set block [ord::get_db_block]
foreach pattern [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : {}}] {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST)
