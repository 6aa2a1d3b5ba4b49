set load_database $::env(BUILD_DIR)/placed.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports

# macro clock pins
# the tree builder gives memories a tree of their own, clocked well apart from the flops that talk
# to them, so their clock pins are taken off the net here and put on the nearest flop's leaf later
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins held out of the tree: [llength $macro_clocks]"

# clock tree
repair_clock_inverters
if {$::env(DESIGN_NAME) eq "fence_tracker"} {
  source [file join [file dirname [info script]] top_clock.tcl]
} else {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
}

# macros onto the tree
# each macro clock pin gets a buffer of its own beside the pin, because a leaf's wire alone gives
# the pin too slow a slew. The buffer is driven from the net one level above the nearest flop's
# leaf, so that it stands in for the leaf buffer and the macro is clocked with the flops.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  lassign [$clock getAvgXY] found x y
  lappend leaves [list $x $y [$clock getNet]]
}
foreach entry $macro_clocks {
  lassign $entry iterm original
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 2]
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set best [[$leaf_driver findITerm A] getNet]
  set name "clkbuf_macro_[llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] clkbuf_macro_*]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  # the buffer stands in the pin channel, outside the macro edge that holds the pin
  set outline [[$iterm getInst] getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - [ord::microns_to_dbu 2.0]}]
  } else {
    set buffer_x [expr {[$outline xMax] + [ord::microns_to_dbu 1.0]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the nearest flop"
}
global_connect

# timing after the tree
# the port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

# repair
# a partition repairs slew and load with a margin, because its long scan_en and fan-out nets gain
# slew once routed on thin layers and the routed layout gets no new buffers
# at the top a delay buffer of the tree can land over a partition, up to 200 rows from free space
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone"
# the buffer cap ends repair with an error, and the rest of the stage still reports and saves
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement -max_displacement {500 200}
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set stage cts
source [file join [file dirname [info script]] stage_figures.tcl]

write_db $::env(BUILD_DIR)/cts.odb
