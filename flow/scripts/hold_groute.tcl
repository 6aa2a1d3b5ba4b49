set load_database $::env(BUILD_DIR)/hold_placed.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports

# global route of the repaired layout, with the resources of the global route stage
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)

# M2 is kept out of the channels between the slices, which hold no cells, since a net that crossed the
# die there on M2 (247 um) reached its far end with a 340 ps edge against 320 ps, where the long runs
# on M4 and M6 stay within it
set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set index 1} {$index < [llength $slices]} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] x_min - x_max y_min
  lassign [lindex $slices $index] - y_max
  set region [lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]
  puts "channel $index: M2 kept out of $region"
  set_global_routing_region_adjustment $region -layer M2 -adjustment 0.9
}
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $reports/hold_congestion.rpt -verbose

# an overflow stops the stage, since the detailed route would follow it
if {[file exists $reports/hold_congestion.rpt]} {
  set channel [open $reports/hold_congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type:.*congestion} [read $channel]]
  close $channel
  if {$overflow > 0} {
    error "hold_groute: $overflow congested edges"
  }
}
write_db $::env(BUILD_DIR)/hold_groute.odb
