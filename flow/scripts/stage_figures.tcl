# one row of the run table for the stage just done, at the slow and fast corners
foreach figure {overflow drc} {
  if {![info exists $figure]} {
    set $figure n/a
  }
}
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set dbu [$tech getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: wns %.3f ns, tns %.3f ns at slow; hold %.3f ns at fast; overflow %s; %d cells, %.1f um2, utilization %.1f%%, slvt %.1f%%" \
  $stage [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}] $overflow $cells $cell_area $utilization \
  [expr {100.0 * $slvt / $cells}]]

set csv [open $reports/$stage.csv w]
puts $csv "level,stage,wns_ns,tns_ns,hold_ns,overflow,area_um2,utilization_pct,cells,threads,drc"
puts $csv [format "%s,%s,%.3f,%.3f,%.3f,%s,%.1f,%.1f,%d,%s,%s" $::env(DESIGN_NAME) $stage \
  [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}] $overflow $cell_area $utilization $cells $::env(NUM_CORES) $drc]
close $csv
