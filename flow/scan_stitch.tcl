# Scan chains stitched by location: the core's flops in the first chains and the ring's in the last, each from
# scan_in[i] to scan_out[i]; then a buffer tree for scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_order.tcl]

# stitching, scan_in[i] to scan_out[i]
set buffers {}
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
  lappend buffers $last
  set longest 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous [list $x $y]
  }
  puts $report [format "chain %d: %d flops on %s, longest hop %.1f um" $index [llength $chain] \
    $domain([lindex $chain 0]) [expr {$longest / double([$block getDbUnitsPerMicron])}]]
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

# Timing-driven placement takes out buffers to place them anew, so the tree and the chains' output buffers are
# kept as built.
foreach tree $buffers {
  $tree setDoNotTouch 1
}
puts "Scan: [llength $order] chains stitched, scan_en tree of $level levels"
