# constraints of one mode as numbers, for integration without this project's scripts
set load_corners slow
set load_database $::env(BUILD_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]

# the port budgets count from the mean clock arrival, which needs the tree and its parasitics
read_spef -corner slow $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
