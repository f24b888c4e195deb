# Scan chains stitched again in the order of the last global placement. The first stitching follows a placement
# without pins, and the timing-driven placement after it moved some flops by up to 700 um, which left long hops.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_order.tcl]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "[llength $first_stages] synchronizer first stages, each right before its second stage"
set index 0
foreach chain $order {
  set data [$block findNet "scan_in\[$index\]"]
  set longest 0
  set previous ""
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data
    set data [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set longest [expr {max($longest, abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]))}]
    }
    set previous [list $x $y]
  }

  # the chain's output buffer moves beside its new last flop
  set last [$block findInst "scan_out${index}_buffer"]
  if {$last eq "NULL"} {
    error "Scan: no output buffer on chain $index"
  }
  set input [$last findITerm A]
  $last setDoNotTouch 0
  $input disconnect
  $input connect $data
  $last setDoNotTouch 1
  $last setLocation {*}[[lindex $chain end] getLocation]
  puts $report [format "chain %d: %d flops on %s, longest hop %.1f um" $index [llength $chain] \
    $domain([lindex $chain 0]) [expr {$longest / double($dbu)}]]
  incr index
}
close $report
puts "Scan: [llength $order] chains stitched again after global placement"
