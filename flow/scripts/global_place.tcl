set load_database $::env(BUILD_DIR)/pdn.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)

# constraints
check_setup -verbose > $::env(BUILD_DIR)/reports/check_setup.rpt

# macros
# every macro must be fixed inside the core, on the manufacturing grid, in R0 or MY, and clear of
# the others
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "illegal macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "illegal macro: $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && max([$box xMin], [$other_box xMin]) < min([$box xMax], [$other_box xMax])
        && max([$box yMin], [$other_box yMin]) < min([$box yMax], [$other_box yMax])} {
      puts "illegal macro: $name overlaps [$other getName]"
    }
  }
}

# scan flops
# they are swapped in before placement so that it sees their real size
source [file join [file dirname [info script]] scan_swap.tcl]

# global placement
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
remove_buffers
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/global_place.odb
