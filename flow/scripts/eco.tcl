set load_database $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] load.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/routed.spef
}
# the port budgets take the mean clock arrival when the constraints are read, so the parasitics come
# first, as in sign-off
set ::clock_tree_built 1
# judged in the functional mode as sign-off sees it, with scan_en held low; the scan enable's own
# tree is timed only at the shift period there
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
set reports $::env(BUILD_DIR)/reports

# repair on the routed layout
# only threshold swaps are made, which keep every cell's footprint and pins, so the wires stay as
# they are. The swaps are found here and applied to the routed DEF in eco_apply.tcl, because the
# router drops the wires of every net on a cell whose master changes in a session. An earlier round
# that added buffers left the router stuck on M1 shorts around them, so slews are left as routed.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# hold and slew by threshold swaps
# where a path misses hold by less than the margin, one cell on it takes the next slower threshold,
# if setup keeps its margin through that cell; a driver near the slew limit takes the next faster
# one, if hold keeps its margin
proc swap_threshold {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem threshold]} {
    return 0
  }
  set order {SL L R}
  set index [expr {[lsearch $order $threshold] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  replace_cell [$inst getName] $stem[lindex $order $index]
  return 1
}

# a path's data part ends at a register, a clock gate or a partition
proc launch {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set setup_guard 100
  for {set round 0} {$round < 8} {incr round} {
    # the paths' output pins are listed before any other query, since a new search frees the paths
    set paths {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set outputs {}
      # from the endpoint back; an input's path goes on into its reference clock's tree
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          break
        }
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths $outputs
    }
    set chosen {}
    foreach outputs $paths {
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        # where every cell after it is already the slowest threshold, a launching flop with setup
        # to spare takes the next slower one: the count registers' hold buffers into the snapshot
        # registers were all RVT, and 1.3 ps short
        if {[launch $inst]} {
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [get_property $pin slack_max] > $setup_guard
              && ![regexp {_75t_R$} [[$inst getMaster] getName]]} {
            dict set chosen [$inst getName] $inst
          }
          break
        }
        if {[get_property $pin slack_max] > $setup_guard
            && ![regexp {_75t_R$} [[$inst getMaster] getName]]} {
          dict set chosen [$inst getName] $inst
          break
        }
      }
    }
    set changed 0
    foreach inst [dict values $chosen] {
      incr changed [swap_threshold $inst 1]
    }
    puts [format "hold round %d: %d threshold swaps, worst hold %.1f ps at fast" $round $changed \
      [sta::worst_slack -min -corner fast]]
    if {$changed == 0} {
      break
    }
  }

  # a partition's view limits the slew at its input pins, which is judged at the pin, at the far end
  # of the top's wire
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

  set slew_limit [expr {320.0 * 0.95}]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set over [expr {[get_property $pin slew_max] > $slew_limit}]
      foreach load [[$iterm getNet] getITerms] {
        set key [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]
        if {[dict exists $pin_limits $key] && [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max] > 0.95 * [dict get $pin_limits $key]} {
          set over 1
        }
      }
      if {$over && [get_property $pin slack_min] > $hold_margin} {
        puts "slew [get_property $pin slew_max] ps at [get_full_name $pin]"
        swap_threshold $inst -1
      }
    }
  }
}

# setup
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# the kit gives the sizes of some cells one footprint, so the threshold swap can also change the
# drive (OR4x1 to OR4x2), and the wider cell would overlap its neighbour. Such a cell keeps its size
# and the threshold that it had, is held from later swaps, and the repair runs again, so that it
# finds thresholds elsewhere on the path.
set held {}
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -match_cell_footprint -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap"
  set changed 0
  foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$after ne $before && [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $before -> stem] &&
        ![string match $stem* $after]} {
      puts "drive change of [$inst getName] from $before to $after taken back"
      replace_cell [$inst getName] $before
      set_dont_touch [get_cells [$inst getName]]
      lappend held [$inst getName]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
if {$changed > 0} {
  error "eco: the threshold swap still changed a drive after four rounds"
}
foreach name $held {
  unset_dont_touch [get_cells $name]
}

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
