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

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
remove_buffers

# west column
# the cells that read the west ports are put in the column west of the engine, level with their
# pins, and the column is closed to every other cell during global placement. Buffers added
# later on those nets are legalized into it, beside their pins.
set column_cells {}
if {$::env(DESIGN_NAME) eq "fence_tracker"} {
  set engine_box [[$block findInst u_epoch] getBBox]
  set core [$block getCoreArea]
  set column_blockage [odb::dbBlockage_create $block [$core xMin] [$engine_box yMin] [$engine_box xMin] [$engine_box yMax]]
  set row_height [ord::microns_to_dbu 0.27]
  foreach bterm [$block getBTerms] {
    if {![string match desc_* [$bterm getName]] && ![string match fc_* [$bterm getName]]} {
      continue
    }
    set pin_y [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend cells $inst
      # a register behind a reset gate goes with its gate
      if {![string match SDF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend cells [$load getInst]
              }
            }
          }
        }
      }
    }
    foreach inst $cells {
      set row [expr {($pin_y - [$core yMin]) / $row_height}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu 0.54]}] [expr {[$core yMin] + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend column_cells $inst
    }
  }
  # a register that drives only column cells, such as their reset copy, joins them
  foreach inst $column_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set driver [$driver getInst]
      if {$driver in $column_cells || ![string match SDF* [[$driver getMaster] getName]]} {
        continue
      }
      set outside 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $column_cells} {
          incr outside
        }
      }
      if {!$outside} {
        $driver setOrient [$inst getOrient]
        $driver setLocation {*}[$inst getLocation]
        $driver setPlacementStatus FIRM
        lappend column_cells $driver
      }
    }
  }
  puts "west column: [llength $column_cells] cells"
}

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
if {[llength $column_cells]} {
  odb::dbBlockage_destroy $column_blockage
  foreach inst $column_cells {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/global_place.odb
