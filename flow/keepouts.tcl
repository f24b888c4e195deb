# Keep-outs in front of the macros' pins and of the stream pins, once the macros are fixed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc edge {inst side} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  expr {[$box $side] / double($dbu)}
}

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# tile rows
set tiles [concat [macros_of $block *u_fore*] [macros_of $block *u_aft*]]
set lower_y1 [tcl::mathfunc::min {*}[lmap inst $tiles {edge $inst yMax}]]
set upper_y0 [tcl::mathfunc::max {*}[lmap inst $tiles {edge $inst yMin}]]
set upper {}
set lower {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles] {
  if {[edge $inst yMin] == $upper_y0} {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}
set tile_x0 [expr {[edge [lindex $lower 0] xMin] - $halo_x}]
set tile_x1 [expr {[edge [lindex $lower end] xMax] + $halo_x}]
set lower_y0 [expr {[edge [lindex $lower 0] yMin] - $halo_y}]

# bands
# The band in front of the lower tile row, of the look row and of the stream pins takes cells only partly, which
# leaves room for the wires that leave them.
set band 20.0
set band_density 60
create_blockage -region [list $tile_x0 [expr {$lower_y0 - $band}] $tile_x1 $lower_y0] -max_density $band_density

# mouths between the banks of a row
# The lower row's mouth carries the upper row's inner pins down to the reader, so it is capped like a band. The
# upper row's slot ends at the core edge and is kept for wires.
set mouth_x0 [expr {[edge [lindex $lower 0] xMax] + $halo_x}]
set mouth_x1 [expr {[edge [lindex $lower 1] xMin] - $halo_x}]
if {$mouth_x1 > $mouth_x0} {
  create_blockage -region [list $mouth_x0 $lower_y0 $mouth_x1 [expr {$lower_y1 + $halo_y}]] -max_density $band_density
}
set slot_x0 [expr {[edge [lindex $upper 0] xMax] + $halo_x}]
set slot_x1 [expr {[edge [lindex $upper 1] xMin] - $halo_x}]
if {$slot_x1 > $slot_x0} {
  create_blockage -region [list $slot_x0 [expr {$upper_y0 - $halo_y}] $slot_x1 [expr {[edge [lindex $upper 0] yMax]}]] -soft
}

# The upper row's bank wrappers, with the flops that capture the read data, must stand in the tile channel, in
# front of their pins. Left free, the placer draws them toward the reader below the lower row, and each read then
# runs round that row. The detailed placer finds no room for a fence under a partial blockage, so the channel has
# no density cap.
set fence [odb::dbRegion_create $block tile_channel]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [expr {round($tile_x0 * $dbu)}] [expr {round(($lower_y1 + $halo_y) * $dbu)}] \
  [expr {round($tile_x1 * $dbu)}] [expr {round(($upper_y0 - $halo_y) * $dbu)}]
set group [odb::dbGroup_create $fence tile_channel]
set wrappers [lmap macro $upper {lindex [split [$macro getName] .] 0}]
set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {[lindex [split [$inst getName] .] 0] in $wrappers} {
    $group addInst $inst
    incr fenced
  }
}

# Synthesis names only the registers after their module, so the gates between a bank and its wrapper's registers
# are found by their nets: forward from A_DOUT (the half select and the compare) and back from the BIST pins (the
# data and mask fan-out), each up to the first register. Left free, the placer drew the half select of u_fore0
# below the lower row, 240 um from its capture flop.
proc register_or_block {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK" || [[$inst getMaster] findMTerm CLK] ne "NULL"}
}
set cone {}
foreach macro $upper {
  set front {}
  set back {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      lappend front $net
    } elseif {[string match A_BIST_* [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getName] ne "A_BIST_CLK"} {
      lappend back $net
    }
  }
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [register_or_block $inst] || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  for {set depth 0} {$depth < 8 && [llength $back]} {incr depth} {
    set next {}
    foreach net $back {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [register_or_block $inst] || [dict exists $cone $inst]} continue
        # A gate that also drives logic elsewhere, such as a shared inverter of scan_en, stays free.
        set inside 1
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $inst && $other ni $upper && ![dict exists $cone $other]
                && [lindex [split [$other getName] .] 0] ni $wrappers} {
              set inside 0
            }
          }
        }
        if {!$inside} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set back $next
  }
}
foreach inst [dict keys $cone] {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr fenced
  }
}

# look row and stream pins
set looks [macros_of $block *u_look*]
set look_x0 [expr {[edge [lindex $looks 0] xMin] - $halo_x}]
set look_y1 [expr {[edge [lindex $looks 0] yMax] + $halo_y}]
create_blockage -region [list $look_x0 $look_y1 $core_x1 [expr {$look_y1 + $band}]] -max_density $band_density

set stream_x1 $core_x0
foreach port [get_ports {s_axis_* m_axis_*}] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set stream_x1 [expr {max($stream_x1, [$box xMax] / double($dbu))}]
}
create_blockage -region [list $core_x0 $core_y0 [expr {min($stream_x1 + $band, $look_x0)}] [expr {$core_y0 + $band}]] \
  -max_density $band_density
puts [format "Keep-outs: bands capped, mouth %.1f um wide, %d cells of the upper tile row fenced into its channel" \
  [expr {max(0.0, $mouth_x1 - $mouth_x0)}] $fenced]
