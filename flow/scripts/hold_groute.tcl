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

# long nets
# a net that crosses the die runs for more than 200 um beside other long runs, and their coupling
# took one such edge from 226 ps to 340 ps between two routes of the same path, so every signal net
# longer than 150 um (half perimeter) takes the clock tree's rule of double spacing
set spaced [lindex [lsearch -all -inline [lmap rule [$block getNonDefaultRules] {$rule getName}] CTS_NDR*] 0]
if {$spaced eq ""} {
  error "hold_groute: no double-spacing rule in the layout"
}
set long 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > 150 * [$tech getDbUnitsPerMicron]} {
    assign_ndr -ndr $spaced -net [$net getName]
    incr long
  }
}
puts "long nets: $long with $spaced"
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
