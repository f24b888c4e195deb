# Outline from the synthesized area at the planned utilization, in the aspect (width over height) of CORE_ASPECT
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Each flop counts at the size of its scan twin, since the swap follows right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT)
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um (%d rows), %.1f%% used" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
