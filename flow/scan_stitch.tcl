# Scan chains stitched by location: the core's flops in the first chains and the ring's in the last, each from
# scan_in[i] to scan_out[i]; then a buffer tree for scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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
  if {$q eq "NULL" || [llength [$q getITerms]] != 2 || $source eq "NULL"} continue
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

# serpentine order over bands of ten rows
proc serpentine {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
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

# stitching, scan_in[i] to scan_out[i]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "[llength $first_stages] synchronizer first stages, each right before its second stage"
set index 0
foreach chain $order {
  set data [$block findNet "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $data
    set q [$inst findITerm Q]
    set data [$q getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $q connect $data
    }
  }
  set out [$block findNet "scan_out\[$index\]"]
  foreach iterm [$out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set last [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out${index}_buffer"]
  [$last findITerm A] connect $data
  [$last findITerm X] connect $out
  $last setLocation {*}[[lindex $chain end] getLocation]
  $last setPlacementStatus PLACED
  puts $report "chain $index: [llength $chain] flops on $domain([lindex $chain 0])"
  incr index
}
close $report

# scan_en tree: groups of up to eight pins in serpentine order, each behind a buffer at their centre
set enable [$block findNet scan_en]
set sinks [lmap iterm [$enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  list {*}[serpentine $x $y $band] $x $y $iterm
}]
set level 0
set buffers {}
while {[llength $sinks] > 8} {
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  set parents {}
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set name "scan_en_${level}_[expr {$first / 8}]"
    set net [odb::dbNet_create $block $name]
    set tree [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${name}_buffer"]
    [$tree findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 4]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]] / [llength $group])}]
    $tree setLocation $x $y
    $tree setPlacementStatus PLACED
    lappend buffers $tree
    lappend parents [list {*}[serpentine $x $y $band] $x $y [$tree findITerm A]]
  }
  set sinks $parents
  incr level
}
foreach sink $sinks {
  if {[[lindex $sink 4] getNet] eq "NULL"} {
    [lindex $sink 4] connect $enable
  }
}

global_connect

# Timing-driven placement takes out buffers to place them anew, so the tree is kept as built.
foreach tree $buffers {
  $tree setDoNotTouch 1
}
puts "Scan: [llength $order] chains stitched, scan_en tree of $level levels"
