set load_database $::env(BUILD_DIR)/groute.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports

# detailed route
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# reports
# each violation in the router's report starts with its type line
set drc 0
if {[file exists $reports/droute_drc.rpt]} {
  set channel [open $reports/droute_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc
    }
  }
  close $channel
}
check_antennas -report_file $reports/droute_antennas.rpt

# the database is written before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/routed.odb
write_def $::env(BUILD_DIR)/routed.def
write_verilog $::env(BUILD_DIR)/routed.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/routed.spef
}
# the port budgets are taken again from the extracted clock arrivals, as in sign-off
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/droute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_electrical.rpt
report_clock_skew > $reports/droute_skew.rpt
set stage droute
source [file join [file dirname [info script]] stage_figures.tcl]
