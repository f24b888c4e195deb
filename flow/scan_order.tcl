# Scan order by location: the flops of each chain in column order, the core's in the first chains in balanced
# cuts and the ring's in the last. Sourced by scan_stitch.tcl after the first placement and by scan_reorder.tcl after
# the last, with db, block and chains set.
# The spare flops stay off the chains. Their clock is a tie net, and a fix that uses one stitches it in.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

# With the pins fixed at the floorplan the flow skips its first placement, so it is made here.
if {![[lindex $flops 0] isPlaced]} {
  global_placement -density [place_density_with_lb_addon]
}

# the clock port behind a net, through buffers and clock gates
array unset ::clock_of_net
proc clock_source {net} {
  global clock_of_net
  if {![info exists clock_of_net($net)]} {
    set clock_of_net($net) ""
    foreach bterm [$net getBTerms] {
      set clock_of_net($net) [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL"} {
        set clock_of_net($net) [clock_source [$input getNet]]
      }
    }
  }
  return $clock_of_net($net)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst $flops {
  set domain($inst) [clock_source [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage goes right before the stage that it feeds, so that no chain ends on it and its
# output reaches no other register. It is found as a flop that takes its data from the other clock or from a
# constant (a reset synchronizer) and feeds only the data pin of one flop of its own clock.
set follows {}
foreach inst $flops {
  set q [[$inst findITerm Q] getNet]
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$q eq "NULL" || $source eq "NULL"} continue
  # Once stitched, a first stage also drives the scan input of its second stage, which does not count here.
  set pins 0
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD" && ![string match scan_out*_buffer [[$iterm getInst] getName]]} {
      incr pins
    }
  }
  if {$pins != 2} continue
  set crossing [expr {[info exists domain($source)] && $domain($source) ne $domain($inst)}]
  set tied [string match sg13g2_tie* [[$source getMaster] getName]]
  foreach iterm [$q getITerms] {
    set next [$iterm getInst]
    if {($crossing || $tied) && [[$iterm getMTerm] getName] eq "D" && [info exists domain($next)]
        && $domain($next) eq $domain($inst)} {
      dict set follows $next $inst
    }
  }
}
set first_stages [dict values $follows]

# serpentine order over columns
# The chains run up and down columns as wide as ten rows are high. A row order jumped across the upper tile row,
# which stands on the north core edge (about 1,640 um in 4.0); a column crosses a bank over its height instead.
proc serpentine {x y band} {
  set column [expr {$x / $band}]
  list $column [expr {$column % 2 ? -$y : $y}]
}
set band [expr {10 * [[$db findMaster sg13g2_inv_1] getHeight]}]
set units {}
foreach inst $flops {
  if {$inst in $first_stages} continue
  lassign [$inst getLocation] x y
  set members [expr {[dict exists $follows $inst] ? [list [dict get $follows $inst] $inst] : [list $inst]}]
  lappend units [list $domain($inst) {*}[serpentine $x $y $band] $members]
}
set units [lsort -integer -index 1 [lsort -integer -index 2 $units]]

# balanced cuts of the core's order, the ring's flops last
set core {}
set ring {}
foreach unit $units {
  switch [lindex $unit 0] {
    clk {lappend core [lindex $unit 3]}
    ring_clk {lappend ring {*}[lindex $unit 3]}
    default {error "Scan: [lindex $unit 3] is clocked by neither clk nor ring_clk"}
  }
}
set total [llength [join $core]]
set order {}
set chain {}
set taken 0
foreach members $core {
  lappend chain {*}$members
  if {$taken + [llength $chain] >= round(([llength $order] + 1) * $total / ($chains - 1.0))} {
    incr taken [llength $chain]
    lappend order $chain
    set chain {}
  }
}
lappend order $ring
if {[llength $order] != $chains} {
  error "Scan: [llength $order] chains made in place of $chains"
}
