set load_database $::env(BUILD_DIR)/global_place.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports

source [file join [file dirname [info script]] scan_stitch.tcl]
check_setup -verbose > $reports/check_setup_placed.rpt

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone"

# legalization
# the top's error output buffers stand 26 um below their pins, across the north reserve
detailed_placement -max_displacement {500 200}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -fields {fanout} -digits 1 > $reports/place_setup_internal.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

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
puts [format "placed: wns %.3f ns, tns %.3f ns at slow; hold %.3f ns at fast; %d cells, %.1f um2, utilization %.1f%%, slvt %.1f%%" \
  [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}] $cells $cell_area $utilization \
  [expr {100.0 * $slvt / $cells}]]

set csv [open $reports/place.csv w]
puts $csv "level,stage,wns_ns,tns_ns,hold_ns,overflow,area_um2,utilization_pct,cells,threads"
puts $csv [format "%s,place,%.3f,%.3f,%.3f,n/a,%.1f,%.1f,%d,%s" $::env(DESIGN_NAME) \
  [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}] $cell_area $utilization $cells $::env(NUM_CORES)]
close $csv

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def
