# static IR drop of the top's grid, with each partition's current entering at its M6/M7 vias
# usage: TOP_IR_ODB=final.odb TOP_IR_BUMPS=bumps.toml TOP_IR_TOP_REPORT=report.json \
#          TOP_IR_SDC=top.sdc TOP_IR_OUT=DIR TOP_IR_PARTITIONS="line_slice=REPORT epoch_engine=MW" \
#          [TOP_IR_SPEF=final.spef] [TOP_IR_LIBERTY="LIB ..."] [TOP_IR_LIMIT_PCT=2.0] \
#          [TOP_IR_VOLTAGE=0.7] [TOP_IR_ACTIVITY=0.1] [TOP_IR_BREAKDOWN=1] \
#          openroad -exit -no_init -threads 4 scripts/top_ir.tcl
# A partition given by a number draws that many mW, and one given by a sign-off report draws its
# figures.power_mw.

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc figure {report key} {
  set channel [open [readable $report]]
  set text [read $channel]
  close $channel
  if {![regexp {"figures"\s*:\s*\{([^{}]*)\}} $text -> figures]
      || ![regexp "\"$key\"\\s*:\\s*(\[-+0-9.eE\]+)" $figures -> value]} {
    error "$report has no figures.$key"
  }
  return $value
}

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc solve {net_name stem} {
  set log ""
  set failed [catch {
    tee -variable log -quiet [list analyze_power_grid -net $net_name -voltage_file $::out_dir/$stem.voltage.csv]
  } message]
  puts $log
  if {$failed} {
    error "solver on $net_name: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+)\s*V} $log -> drop]
      || ![regexp {Total power\s*:\s*([-+0-9.eE]+)\s*W} $log -> watts]} {
    error "no IR report for $net_name in the solver's output"
  }

  # worst instance node, taps included
  set channel [open [readable $::out_dir/$stem.voltage.csv]]
  gets $channel
  set worst ""
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts]} {
      close $channel
      error "unparsed line in $stem.voltage.csv: $line"
    }
    set node_drop [expr {abs([dict get $::rail_volts $net_name] - $volts)}]
    if {$node_drop > $worst_drop} {
      set worst_drop $node_drop
      set worst [list $instance $layer $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "$stem.voltage.csv lists no node"
  }
  return [list $drop $watts $worst_drop {*}$worst]
}

if {[catch {

# inputs
set odb_file [readable [input TOP_IR_ODB]]
set bumps_file [readable [input TOP_IR_BUMPS]]
set top_report [readable [input TOP_IR_TOP_REPORT]]
set sdc_file [readable [input TOP_IR_SDC]]
set partition_inputs [input TOP_IR_PARTITIONS]
set out_dir [input TOP_IR_OUT]
set limit_pct [input TOP_IR_LIMIT_PCT 2.0]
set supply [input TOP_IR_VOLTAGE 0.7]
set activity [input TOP_IR_ACTIVITY 0.1]
set breakdown [input TOP_IR_BREAKDOWN 0]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [input FLOW_HOME]/platforms/asap7
}
foreach value [list $limit_pct $supply $activity] {
  if {![string is double -strict $value] || $value <= 0} {
    error "not a positive number: $value"
  }
}
file mkdir $out_dir

# libraries and design
set nldm $platform_dir/lib/NLDM
set default_libraries [glob -nocomplain $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*]
foreach library [input TOP_IR_LIBERTY $default_libraries] {
  read_liberty [readable $library]
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_sdc $sdc_file
if {[info exists ::env(TOP_IR_SPEF)] && $::env(TOP_IR_SPEF) ne ""} {
  read_spef [readable $::env(TOP_IR_SPEF)]
}

# layer resistances
# setRC.tcl gives kohm per um of a minimum-width wire and kohm a cut, so a routing layer's
# sheet resistance is that times its minimum width
set channel [open [readable $platform_dir/setRC.tcl]]
set rc_text [read $channel]
close $channel
set ohms [dict create]
foreach {-> kind layer_name value} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "setRC.tcl names $layer_name, which the technology lacks"
  }
  if {$kind eq "layer"} {
    dict set ohms $layer_name [expr {$value * 1000.0 * [um [$layer getWidth]]}]
  } else {
    dict set ohms $layer_name [expr {$value * 1000.0}]
  }
}
foreach layer_name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8} {
  if {![dict exists $ohms $layer_name]} {
    error "no resistance for $layer_name in setRC.tcl"
  }
}
# M8 and M9 take M7's sheet resistance, as in sign-off, above the extraction rules' 0.338 and 0.356 ohm/sq
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict for {layer_name value} $ohms {
  [$tech findLayer $layer_name] setResistance $value
}
puts "resistance (ohm/sq, ohm a cut):"
dict for {layer_name value} $ohms {
  puts [format "  %-3s %.4f" $layer_name $value]
}

# bump source points
set channel [open $bumps_file]
set section ""
set net_name ""
set sources [dict create]
while {[gets $channel line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*\[(\S+)\]\s*$} $line -> section]} {
    continue
  }
  if {$section ne "power"} {
    continue
  }
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net_name]} {
    dict set sources $net_name {}
  } elseif {[regexp {^\s*\]\s*$} $line]} {
    set net_name ""
  } elseif {$net_name ne ""} {
    if {![regexp {^\s*\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]\s*,?\s*$} $line -> layer_name x y]} {
      close $channel
      error "unparsed line in $bumps_file: $line"
    }
    dict lappend sources $net_name [list $layer_name $x $y]
  } elseif {[string trim $line] ne ""} {
    close $channel
    error "unparsed line in $bumps_file: $line"
  }
}
close $channel

set nets [dict create]
set rail_volts [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $odb_file"
  }
  if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
    error "$bumps_file gives no source for $net_name"
  }
  dict set nets $net_name $net
  dict set rail_volts $net_name [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
}

# top cell power
# every net toggles at the stated activity per clock period, then the total is scaled to the
# top's sign-off figure less its macros
set_power_activity -global -activity $activity -duty 0.5
set scene [sta::cmd_scene]
set cell_watts [dict create]
set modelled 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    set watts [lindex [sta::instance_power $cell $scene] 3]
    dict set cell_watts $inst $watts
    set modelled [expr {$modelled + $watts}]
  }
}
set cells [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 0]]
if {[dict size $cell_watts] != $cells} {
  error "the timer sees [dict size $cell_watts] of the top's $cells cells"
}
set top_mw [expr {[figure $top_report power_mw] - [figure $top_report macro_power_mw]}]
if {$modelled <= 0 || $top_mw <= 0} {
  error "no top cell power to spread: $modelled W modelled, $top_mw mW in $top_report"
}
set scale [expr {$top_mw / 1000.0 / $modelled}]
puts [format "top cells: %.3f mW at activity %s, scaled by %.3f to %.3f mW" \
  [expr {$modelled * 1000}] $activity $scale $top_mw]

# partition power
set partition_mw [dict create]
foreach item $partition_inputs {
  if {![regexp {^(\w+)=(.+)$} $item -> master_name value]} {
    error "TOP_IR_PARTITIONS item is not MASTER=REPORT_OR_MW: $item"
  }
  if {[string is double -strict $value]} {
    dict set partition_mw $master_name [list $value "given"]
  } else {
    dict set partition_mw $master_name [list [figure $value power_mw] $value]
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![dict exists $partition_mw $master_name]} {
    error "no power given for [$inst getName] ($master_name)"
  }
  lassign [dict get $partition_mw $master_name] mw origin
  if {$mw <= 0} {
    error "power of $master_name is not positive: $mw"
  }
  lappend partitions $inst
  puts [format "partition %-9s %-13s %8.3f mW  %s" [$inst getName] $master_name $mw $origin]
}
if {[llength $partitions] == 0} {
  error "no partition instance in $odb_file"
}

# partition entry points
# a via from M6 up to M7 of the top's grid that lands on a partition's M6 pin of the same net
set taps [dict create]
foreach net_name [dict keys $nets] {
  set net [dict get $nets $net_name]
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend landings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach inst $partitions {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne "NULL" && [$layer getName] eq "M6"} {
          lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    set points {}
    foreach landing $landings {
      lassign $landing x y
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend points $landing
          break
        }
      }
    }
    if {[llength $points] == 0} {
      error "no M6/M7 via of $net_name lands on [$inst getName]'s M6 pins ([llength $pins] pin shapes)"
    }
    dict set taps $net_name [$inst getName] $points
    puts [format "%s %-9s %4d M6 pin shapes, %4d entry vias" $net_name [$inst getName] [llength $pins] [llength $points]]
  }
}

# current taps
# A cell of this session only, with its one supply pin on M6, stands at every entry via and
# draws an even share of the partition's power, while the partition itself draws none.
set tap_lef $out_dir/top_ir_taps.lef
set tap_size 0.064
set channel [open $tap_lef w]
puts $channel "# generated by scripts/top_ir.tcl: current taps of the top's IR check, never placed in a layout"
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name [dict keys $nets] {
  set use [expr {[[dict get $nets $net_name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  puts $channel "MACRO TOP_IR_TAP_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $tap_size BY $tap_size ;"
  puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $channel "        RECT 0 0 $tap_size $tap_size ;\n    END\n  END $net_name\nEND TOP_IR_TAP_$net_name"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $tap_lef

set tap_watts [dict create]
set half [expr {round($tap_size * [$block getDbUnitsPerMicron] / 2)}]
dict for {net_name by_partition} $taps {
  set master [[ord::get_db] findMaster TOP_IR_TAP_$net_name]
  dict for {inst_name points} $by_partition {
    set master_name [[[$block findInst $inst_name] getMaster] getName]
    set share [expr {[lindex [dict get $partition_mw $master_name] 0] / 1000.0 / [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point x y
      set tap [odb::dbInst_create $block $master top_ir_tap_${inst_name}_${net_name}_$index]
      $tap setLocation [expr {$x - $half}] [expr {$y - $half}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $net_name] connect [dict get $nets $net_name]
      dict set tap_watts $tap $share
      incr index
    }
  }
}

# sources
# The solver feeds a net at every pin shape it has, here the whole of each M9 strap, so those
# shapes are dropped and the bump points become the net's only pin. Each point is a square as
# wide as the strap under it.
dict for {net_name net} $nets {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set covered 0
        foreach strap $straps {
          lassign $strap layer_name x0 y0 x1 y1
          if {$layer_name eq [[$box getTechLayer] getName] && $x0 <= [$box xMin] && $y0 <= [$box yMin]
              && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "pin shape of $net_name at [um [$box xMin]] [um [$box yMin]] is not a strap of the grid"
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net top_ir_source]
  }
  set bpin [odb::dbBPin_create $bterm]
  set dbu [$block getDbUnitsPerMicron]
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer ne $layer_name || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set side [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {max($x0, $x - $side)}] \
        [expr {max($y0, $y - $side)}] [expr {min($x1, $x + $side)}] [expr {min($y1, $y + $side)}]
      set found 1
      break
    }
    if {!$found} {
      error "source $source of $net_name is on no $layer_name strap of the net"
    }
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: [llength [dict get $sources $net_name]] source points"
}

# solve
foreach {net_name volts} $rail_volts {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}
proc apply_power {with_cells with_partitions} {
  dict for {inst watts} $::cell_watts {
    psm::set_inst_power $inst $::scene [expr {$with_cells ? $watts * $::scale : 0.0}]
  }
  foreach inst $::partitions {
    psm::set_inst_power $inst $::scene 0.0
  }
  dict for {tap watts} $::tap_watts {
    psm::set_inst_power $tap $::scene [expr {$with_partitions ? $watts : 0.0}]
  }
}

set cases {all 1 1}
if {$breakdown} {
  lappend cases cells 1 0 partitions 0 1
}
set failures 0
set results {}
foreach {case with_cells with_partitions} $cases {
  apply_power $with_cells $with_partitions
  foreach net_name [dict keys $nets] {
    set stem [expr {$case eq "all" ? $net_name : "$net_name.$case"}]
    lassign [solve $net_name $stem] drop watts node_drop instance layer x y
    # the solver prints its worst drop to three digits, and the node file has the place
    set worst [expr {max($drop, $node_drop)}]
    set pct [expr {100.0 * $worst / $supply}]
    lappend results [format "%-10s %-3s %8.2f %8.2f %6.2f  %s (%s, %s)" $case $net_name \
      [expr {$watts * 1000}] [expr {$worst * 1000}] $pct $instance $x $y]
    if {$case eq "all" && $pct > $limit_pct} {
      incr failures
    }
  }
}
puts "\nIR drop, limit $limit_pct % of $supply V"
puts "load       net   power_mW  drop_mV  drop_%  worst instance node (x, y um)"
puts [join $results \n]
if {$failures} {
  puts "top_ir: FAIL, $failures rail(s) over $limit_pct %"
  exit 1
}
puts "top_ir: PASS"

} message]} {
  puts "top_ir: FAIL, $message"
  exit 1
}
exit 0
