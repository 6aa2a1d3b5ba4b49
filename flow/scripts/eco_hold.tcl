set load_corners {slow typical fast}
set load_database $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports
set ::clock_tree_built 1
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cell $::env(ECO_HOLD_BUFFER)
foreach corner $load_corners {
  read_spef -corner $corner $::env(BUILD_DIR)/routed.spef
}

# both modes as sign-off reads them. The case values of the other mode are taken off first, because
# read_sdc adds to the constraints and the resets that shift holds would otherwise stay held in func.
# the partitions' setup arcs are scaled as in the stages before, since a view leaves out the derates
# on the paths inside
proc read_mode {mode} {
  set ::SIGNOFF_MODE $mode
  unset_case_analysis [get_ports {scan_en test_mode core_rst_n hresetn}]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_timing_derate -cell_check -late $::env(VIEW_CHECK_DERATE) [get_lib_cells */[[$inst getMaster] getName]]
    }
  }
}

# hold misses
# every endpoint under the margin at any corner and mode, with its worst hold slack and the
# setup slack of its path at the slow corner in the same mode
proc hold_misses {} {
  global hold_margin load_corners
  set misses {}
  foreach mode {func shift} {
    read_mode $mode
    foreach corner $load_corners {
      foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
          -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [get_property $end slack]
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin hold]} {
          dict set misses $pin hold $slack
          dict set misses $pin where "$mode $corner"
        }
      }
    }
  }
  foreach mode {func shift} {
    read_mode $mode
    foreach pin [dict keys $misses] {
      set setup [get_property [get_pins $pin] slack_max]
      if {![dict exists $misses $pin setup] || $setup < [dict get $misses $pin setup]} {
        dict set misses $pin setup $setup
      }
    }
  }
  return $misses
}

remove_fillers
set dbu [$tech getDbUnitsPerMicron]
set added {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# delay cells ahead of each endpoint that still misses, where setup keeps 100 ps through them. One
# cell is taken for each 15 ps short of the margin, at most three, in one round, because new nets
# have no extracted parasitics until they are routed. The threshold swaps before this stage have
# used up the cheaper repair.
set setup_guard 100
set hold_cells 0
set misses [hold_misses]
dict for {pin figures} $misses {
  set short [expr {$hold_margin - [dict get $figures hold]}]
  set count [expr {min(3, int(ceil($short / 15.0)))}]
  puts [format "hold %.1f ps (%s), setup %.1f ps at %s: %d cells" [dict get $figures hold] \
    [dict get $figures where] [dict get $figures setup] $pin $count]
  if {[dict get $figures setup] < $setup_guard} {
    continue
  }
  set load [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$load getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$load getNet]
    set name eco_hold_[incr hold_cells]
    insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
# insert_buffer may number the names that it is given, so the new cells are the ones not there before
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold: [dict size $misses] endpoints under $hold_margin ps, [llength $added] delay cells"

# slew misses
# a buffer or inverter that drives a pin past 95% of the limit at any corner in either mode takes
# the next larger size of its threshold
set slews {}
foreach mode {func shift} {
  read_mode $mode
  set worst_pin none
  set worst_slew 0.0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
          dict set slews $name $slew
        }
        if {$slew > $worst_slew} {
          set worst_pin $name
          set worst_slew $slew
        }
      }
    }
  }
  puts [format "slew: worst %.1f ps in %s, at %s" $worst_slew $mode $worst_pin]
}
set sizes {
  BUF {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set slew_limit [expr {320.0 * 0.95}]
set resized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV)x\w+)_ASAP7_75t_(SL|L|R)$} $master -> size kind threshold]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [dict get $slews [[$load getInst] getName]/[[$load getMTerm] getName]])}]
      }
    }
    set ladder [dict get $sizes $kind]
    set index [lsearch $ladder $size]
    if {$worst > $slew_limit && $index >= 0 && $index + 1 < [llength $ladder]} {
      set larger [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$threshold
      puts [format "slew %.1f ps behind %s, %s to %s" $worst [$inst getName] $master $larger]
      replace_cell [$inst getName] $larger
      lappend resized $inst
    }
  }
}

# a partition's view limits the slew at its input pins. A pin past 95% of its limit at any corner in
# either mode gets a buffer of its own. Beside the pin, the buffer takes a long wire's slow edge at
# its input and once took 80 ps, wire included, at the end of a 170 um net, so a driver further than ECO_PIN_REACH gets the buffer halfway
set pin_limits {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text match cell]} {
    continue
  }
  foreach {match pin limit} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;\s*max_transition : ([\d.]+);} $text] {
    dict set pin_limits $cell/$pin $limit
  }
}
set repeaters 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_limits $key] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    # the views list the supply pins among the inputs
    if {![dict exists $slews $pin_name]} {
      continue
    }
    set slew [dict get $slews $pin_name]
    if {$slew > 0.95 * [dict get $pin_limits $key]} {
      lassign [$iterm getAvgXY] found x y
      set place "beside it"
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found driver_x driver_y
          if {abs($driver_x - $x) + abs($driver_y - $y) > $::env(ECO_PIN_REACH) * $dbu} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
            set place "halfway from [[$driver getInst] getName]"
          }
        }
      }
      puts [format "slew %.1f ps at %s against %s ps, a buffer %s" $slew $pin_name [dict get $pin_limits $key] $place]
      insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_pin_[incr repeaters] -net_name eco_pin_${repeaters}_net
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch $added $inst] < 0} {
    lappend added $inst
  }
}

# placement of the new and resized cells only
if {[llength $added] + [llength $resized] > 0} {
  set moved [concat $resized $added]
  # only the cells locked here are released afterwards, since the partitions are LOCKED already
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  # two sites free on each side of a new cell, since a delay cell abutting a flop once took the
  # access points of the flop's D pin (DRT-1231)
  set_placement_padding -instances [get_cells [lmap inst $moved {$inst getName}]] -left 2 -right 2
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# route again
# after a repair the layout is routed again from the global route, in sessions of its own as in the
# stages before. The router of a session that reads a routed layout back finds violations at the
# clock gates' pins in wires that its own routing session passed, and an incremental route met them
# and stopped, so no wire is kept.
if {[info exists moved] && [llength $moved] > 0} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: [llength $added] cells added, [llength $resized] drivers resized, $taken wires taken up"
  write_db $::env(BUILD_DIR)/hold_placed.odb
} else {
  puts "eco: no repair"
}
