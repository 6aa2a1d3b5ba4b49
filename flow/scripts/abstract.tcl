# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set load_corners [list $corner]
set load_database $::env(BUILD_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
set timing_model_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BUILD_DIR)/final.spef

file mkdir $::env(BUILD_DIR)/abstract
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(BUILD_DIR)/abstract/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/abstract/$::env(DESIGN_NAME).lef
}
