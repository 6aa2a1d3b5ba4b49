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
set view $::env(BUILD_DIR)/abstract/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# input slew limit
# the model's setup and hold arcs are scalars, taken at the sharp edge of the constraints' driving
# cell, and a slow edge at the pin makes the inner paths longer than the view says. Every input
# pin gets a slew limit, so that the top repairs its nets into the pins and sign-off checks them.
set channel [open $view]
set text [read $channel]
close $channel
set limit "      max_transition : $::env(VIEW_MAX_TRANSITION);"
regsub -all {(\n\s*pin\("[^"]+"\)\s*\{\n\s*direction : input;)} $text "\\1\n$limit" text
set channel [open $view w]
puts -nonewline $channel $text
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/abstract/$::env(DESIGN_NAME).lef
}
