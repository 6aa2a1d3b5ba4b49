# one mode and one corner of the flat timing in sta, with the FLAT_* variables that scripts/flat_timing.sh sets

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
set with_parasitics [expr {!$::env(FLAT_NO_PARASITICS)}]
file mkdir $out

set failures {}
set figures [dict create mode $mode corner $corner]

proc fail {reason} {
  lappend ::failures $reason
  puts "flat: $reason"
}

proc read_parasitics {} {
  foreach {path spef} $::spef_by_path {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# the worst paths to distinct endpoints, in order of slack. The list stops at the limit for each
# path group, and so does any count taken from it.
proc worst_paths {delay limit args} {
  return [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack {*}$args]
}

proc slack_of {ends} {
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc violators {ends limit} {
  set count 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr count
    }
  }
  if {[llength $ends] >= $limit} {
    return ">=$count"
  }
  return $count
}

proc report_worst {ends file} {
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_begin $file
  if {[llength $ends]} {
    sta::report_path_ends [lrange $ends 0 9]
  } else {
    puts "no constrained paths"
  }
  sta::redirect_file_end
}

# register clock pins of the instances that own the given pins
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::register_clock $instance]} {
      dict set found [dict get $::register_clock $instance] 1
    }
  }
  return [dict keys $found]
}

# {clock {count min mean max skew}} of the late latency in ps
proc latency_figures {clock_pins} {
  set values {}
  foreach pin $clock_pins {
    dict for {clock latency} [dict get $::latency $pin] {
      dict lappend values $clock $latency
    }
  }
  set found {}
  dict for {clock list} $values {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    dict set found $clock [list [llength $list] $low $mean $high [expr {$high - $low}]]
  }
  return $found
}

if {[catch {
  # libraries
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }

  # netlists
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top

  # an instance without a timing view fails unless it has no pins, as taps and fillers have none
  set unlinked 0
  set physical 0
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    if {![llength [get_pins -of_objects $instance]]} {
      incr physical
      continue
    }
    if {$unlinked < 10} {
      puts "flat: [get_full_name $instance] ([[$instance cell] name]) has no timing view"
    }
    incr unlinked
  }
  $leaves finish
  if {$unlinked} {
    fail "$unlinked instances have no timing view"
  }
  dict set figures physical_only $physical
  dict set figures instances [sta::network_leaf_instance_count]

  # partitions are the top's hierarchical children
  set partitions {}
  foreach child [get_cells *] {
    if {[get_property $child is_hierarchical]} {
      dict set partitions [get_full_name $child] [get_property $child ref_name]
    }
  }
  foreach {path level} $partitions {
    set count [llength [get_cells -quiet $path/*]]
    puts "flat: $path is $level with $count instances"
    if {!$count} {
      fail "partition $path ($level) is empty"
    }
  }

  # parasitics
  # a partition's SPEF is read once for each of its instances, below its path
  set spef_by_path {}
  if {$with_parasitics} {
    set spef_files $::env(FLAT_SPEF)
    foreach level [concat $top [lsort -unique [dict values $partitions]]] {
      if {![dict exists $spef_files $level] || ![file readable [dict get $spef_files $level]]} {
        error "no parasitics for $level"
      }
    }
    lappend spef_by_path {} [dict get $spef_files $top]
    foreach {path level} $partitions {
      lappend spef_by_path $path [dict get $spef_files $level]
    }
    read_parasitics
  }

  # constraints
  # the top's constraints measure the mean clock arrival once the tree is built, which the
  # development netlists lack
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built $with_parasitics
  foreach sdc $::env(FLAT_SDC) {
    source $sdc
  }
  set_propagated_clock [all_clocks]

  # with scan_en held high the timer passes no rising edge through the kit's clock gate, and every
  # register behind a gate would go untimed; shift is timed with scan_en free, which adds the
  # functional inputs' paths at the shift period
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    # scan_en stays high through shift, so its paths into hclk registers are no crossing, and the
    # functional bound from core_clk to hclk (1.25 ns) does not apply to them
    set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
  }

  # without a tree every register hangs on one clock net, where pessimism removal costs minutes
  # for each update, so development runs go without it
  if {!$with_parasitics} {
    set ::sta_crpr_enabled 0
  }

  # the macros have a typical view only, so they are derated by 10% as in the partitions' own constraints
  foreach cell $::env(FLAT_TYPICAL_CELLS) {
    set lib_cells [get_lib_cells */$cell]
    if {![llength $lib_cells]} {
      error "no timing view of $cell"
    }
    set_timing_derate -cell_delay -early 0.90 $lib_cells
    set_timing_derate -cell_delay -late 1.10 $lib_cells
  }

  # the ports' loads are set after the first reading, and the timer only takes them with a second
  if {$with_parasitics} {
    read_parasitics
    sta::redirect_file_begin $out/annotation.rpt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set channel [open $out/annotation.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "annotation report not understood"
    }
    # a driver whose net reaches no load has no wire to annotate, such as a dummy clock load's
    # output, an unused macro output or an unread port, and is counted apart
    set unloaded 0
    set listed 0
    set names [regexp -all -inline -line {^ (\S+)$} [regsub {Found \d+ partially.*} $text ""]]
    foreach {match name} $names {
      incr listed
      set pin [get_pins -quiet $name]
      set loads {}
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL"} {
          set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
          # a top-level net takes the name of the port that it drives
          lappend loads {*}[get_ports -quiet -filter "direction == output" [get_full_name $net]]
        }
      } else {
        if {![llength [get_ports -quiet $name]]} {
          error "unannotated driver $name not found"
        }
        # a port's top-level net has the port's name
        set net [get_nets -quiet $name]
        if {[llength $net] && $net ne "NULL"} {
          set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
      }
      if {![llength $loads]} {
        incr unloaded
      }
    }
    if {$listed != $unannotated} {
      error "annotation report lists $listed of $unannotated unannotated drivers"
    }
    set unannotated [expr {$unannotated - $unloaded}]
    dict set figures unloaded_drivers $unloaded
    dict set figures unannotated_drivers $unannotated
    dict set figures partially_unannotated_drivers $partial
    if {$unannotated || $partial} {
      fail "$unannotated unannotated and $partial partially annotated drivers"
    }
  }

  # slack
  # the violation count needs the required times of a finished search, and leaves earlier path
  # ends dangling, so it comes between the two
  foreach {check delay} {setup max hold min} {
    sta::worst_slack_cmd $delay
    dict set figures ${check}_violations [sta::endpoint_violation_count $delay]
    set ends [worst_paths $delay 10]
    set slack [slack_of $ends]
    dict set figures ${check}_ps $slack
    if {$slack eq "none"} {
      fail "no constrained $check path"
    } elseif {$slack < 0} {
      fail "$check slack $slack ps"
    }
    report_worst $ends $out/worst_$check.rpt
  }

  # partition boundary
  # clock pins are left out, or every register on the tree would count as one of the boundary's
  set boundary {}
  foreach {path level} $partitions {
    foreach pin [get_pins $path/*] {
      set clocked 0
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {[sta::is_clock $load]} {
          set clocked 1
          break
        }
      }
      if {!$clocked} {
        lappend boundary $pin
      }
    }
  }
  dict set figures boundary_pins [llength $boundary]
  foreach {check delay} {setup max hold min} {
    if {![llength $boundary]} {
      dict set figures boundary_${check}_ps none
      continue
    }
    set limit 20000
    set ends [worst_paths $delay $limit -through $boundary]
    dict set figures boundary_${check}_ps [slack_of $ends]
    dict set figures boundary_${check}_violations [violators $ends $limit]
    report_worst $ends $out/boundary_$check.rpt
  }

  # clock latency at register clock pins
  # clock gates are left out, being no sinks of the tree, and so are the macros, which the timer
  # counts among the registers. A pin's latency is the late arrival of its active edge, less the
  # edge's time in the waveform.
  set register_clock {}
  set latency {}
  set unclocked 0
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::env(FLAT_TYPICAL_CELLS)} continue
    set edge ""
    set gate 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set timing_edge [$edges next]
      if {[$timing_edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
      if {[sta::is_clock [$timing_edge to_pin]]} {
        set gate 1
      }
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    if {$gate || $edge eq ""} continue
    set arrival [get_property $pin arrival_max_$edge]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [string match -nocase *inf $arrival]} {
      if {$unclocked < 10} {
        puts "flat: [get_full_name $pin] has no clock on its active edge"
      }
      incr unclocked
      continue
    }
    foreach clock $clocks {
      set edge_time [sta::time_sta_ui [$clock time $edge]]
      dict set latency $pin [get_name $clock] [expr {$arrival - $edge_time}]
    }
    dict set register_clock [get_full_name [$pin instance]] $pin
  }
  dict set figures registers [dict size $register_clock]
  dict set figures unclocked_registers $unclocked
  if {$unclocked} {
    fail "$unclocked registers have no clock on their active edge, so their paths go untimed"
  }

  # registers on the top's port paths, and on the paths through the partition boundary
  # ports held by case analysis carry no path, so they are left out
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
      lappend inputs $port
    }
  }
  set port_registers [register_clock_pins [concat \
    [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]]]
  set boundary_registers {}
  if {[llength $boundary]} {
    set boundary_registers [register_clock_pins [concat \
      [get_fanout -from $boundary -flat -endpoints_only -trace_arcs enabled] \
      [get_fanin -to $boundary -flat -startpoints_only -trace_arcs enabled]]]
  }

  set all [latency_figures [dict keys $latency]]
  set ports [latency_figures $port_registers]
  set crossing [latency_figures $boundary_registers]
  set channel [open $out/latency.rpt w]
  puts $channel [format "%-10s %-9s %9s %9s %9s %9s %9s %12s" clock registers count min mean max skew "off mean"]
  dict for {clock values} $all {
    lassign $values count low mean high skew
    dict set figures ${clock}_latency_ps [format %.1f/%.1f/%.1f $low $mean $high]
    dict set figures ${clock}_skew_ps [format %.1f $skew]
    puts $channel [format "%-10s %-9s %9d %9.1f %9.1f %9.1f %9.1f %12s" $clock all {*}$values -]
    foreach {group set} [list port $ports boundary $crossing] {
      if {![dict exists $set $clock]} {
        puts $channel [format "%-10s %-9s %9d" $clock $group 0]
        continue
      }
      lassign [dict get $set $clock] count group_low group_mean group_high group_skew
      set off [expr {max($group_high - $mean, $mean - $group_low)}]
      dict set figures ${clock}_${group}_skew_ps [format %.1f $group_skew]
      dict set figures ${clock}_${group}_off_mean_ps [format %.1f $off]
      puts $channel [format "%-10s %-9s %9d %9.1f %9.1f %9.1f %9.1f %12.1f" $clock $group {*}[dict get $set $clock] $off]
    }
  }
  close $channel
} message]} {
  fail "stopped: $message"
}

# summary
if {!$with_parasitics} {
  set verdict "FAIL (no parasitics: development run)"
} elseif {[llength $failures]} {
  set verdict FAIL
} else {
  set verdict PASS
}
set line {}
dict for {key value} $figures {
  lappend line $key=$value
}
lappend line "verdict=$verdict"
if {[llength $failures]} {
  lappend line "reasons=\"[join $failures {; }]\""
}
set channel [open $out/summary.txt w]
puts $channel [join $line " "]
close $channel
puts [join $line " "]
if {[llength $failures] || !$with_parasitics} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
exit 0
