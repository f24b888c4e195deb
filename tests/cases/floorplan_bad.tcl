# A placed layout that breaks the floorplan targets: a look bank turned to R0, the last stream pin moved in front of
# the look row, and the third scan chain cut at its first flop
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match "u_look0?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set look_x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
place_pin -pin_name {m_axis_tdata[63]} -layer Metal2 -location [list [expr {$look_x0 + 40.0}] 0.0] \
  -force_to_die_boundary

set cut 0
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {!$cut && [[$next getMTerm] getName] eq "SCD"} {
          $next disconnect
          set cut 1
        }
      }
    }
  }
}
write_def $::env(DEF)
