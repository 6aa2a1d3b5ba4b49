set load_database $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/routed.spef
}

# repair on the routed layout
# routing detours leave a few slews and paths short of what global routing promised; the repairs
# keep a margin, since the new wires are estimated until they are extracted again
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# cells that did not change stay where they are
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

set drc 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc
    }
  }
  close $channel
}

# the database is written before extraction, which drops the router's patches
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
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_clock_skew > $reports/eco_skew.rpt
set stage eco
source [file join [file dirname [info script]] stage_figures.tcl]
