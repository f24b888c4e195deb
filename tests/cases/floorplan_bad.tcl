# A placed layout that breaks the floorplan targets: a look bank turned to R0, the last stream pin moved in front of
# the look row, a cell of the upper tile row's wrapper moved out of the tile channel, the third scan chain cut at
# its first flop and the first spare flop put at the head of the first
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

set moved [$block findInst {u_fore0.read_pending$_DFF_PP0_}]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y - round(400 * $dbu)}]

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

# The spare and its tie net are don't-touch, which the database holds to on every connection.
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set spare $inst
  }
}
$spare setDoNotTouch 0
[[$spare findITerm SCD] getNet] setDoNotTouch 0
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach next [[$output getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "SCD"} {
          set head [$output getNet]
          set first $next
        }
      }
    }
  }
}
$first disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $head
set link [odb::dbNet_create $block spare_chain_link]
[$spare findITerm Q] connect $link
$first connect $link

write_def $::env(DEF)
