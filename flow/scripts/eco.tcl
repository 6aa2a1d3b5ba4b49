set load_database $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# judged in the functional mode as sign-off sees it, with scan_en held low; the scan enable's own
# tree is timed only at the shift period there
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/routed.spef
}

# repair on the routed layout
# only threshold swaps are made, which keep every cell's footprint and pins, so the wires stay as
# they are. The swaps are found here and applied to the routed DEF in eco_apply.tcl, because the
# router drops the wires of every net on a cell whose master changes in a session. An earlier round
# that added buffers left the router stuck on M1 shorts around them, so slews are left as routed.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -setup -match_cell_footprint -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap"

set swaps [open $::env(BUILD_DIR)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $swaps "[$inst getName] [dict get $masters [$inst getName]] $master"
    incr count
  }
}
close $swaps
puts "threshold swaps: $count"
