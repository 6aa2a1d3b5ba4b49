set load_database $::env(BUILD_DIR)/cts.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# partition views
# a view's setup arcs leave out the derates on the paths inside, and flat timing reads a slice's
# inputs up to 35 ps worse than the top does on the views, so the top is repaired against setup
# arcs scaled by VIEW_CHECK_DERATE
if {[info exists ::env(VIEW_CHECK_DERATE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_timing_derate -cell_check -late $::env(VIEW_CHECK_DERATE) [get_lib_cells */[[$inst getMaster] getName]]
    }
  }
}
set reports $::env(BUILD_DIR)/reports

# routing resources
# lower layers keep more room for pin access, because the cells' pins sit on M1 and M2
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)

# global route
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose

# repair against routed parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/groute_setup_before_repair.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/groute_hold_before_repair.rpt
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement {500 200}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
global_route -start_incremental
detailed_placement -max_displacement {500 200}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt

# slew and load again
# the setup repair's unbuffering and the moves since can leave nets past the limit, which the router
# only lengthens: the engine's scan_en net to its release output registers left this stage at 340 ps
if {[info exists ::env(REPAIR_DESIGN_AFTER_TIMING)]} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  global_route -start_incremental
  detailed_placement -max_displacement {500 200}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
}

# reports
# the router writes a congestion report only when an edge overflows, one violation an edge
set overflow 0
if {[file exists $reports/congestion_repair_timing.rpt]} {
  set channel [open $reports/congestion_repair_timing.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*congestion*" [string trim $line]]} {
      incr overflow
    }
  }
  close $channel
}
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
check_antennas -report_file $reports/groute_antennas.rpt
set stage groute
source [file join [file dirname [info script]] stage_figures.tcl]

write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/groute.odb
