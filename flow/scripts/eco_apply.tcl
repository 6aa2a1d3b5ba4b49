set load_database $::env(BUILD_DIR)/eco.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect
check_placement -verbose

# the routing is the detailed router's, so its count of violations stands
set drc 0
set channel [open $reports/droute_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $channel

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
# the port budgets are taken again from the extracted clock arrivals, as in sign-off
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_clock_skew > $reports/eco_skew.rpt
set stage eco
source [file join [file dirname [info script]] stage_figures.tcl]
