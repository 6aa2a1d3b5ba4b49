# top clock distribution
# the top's flops lie in strips around the partitions, and a tree built over the whole die put its
# buffers over the partitions, far from any legal site. The south, west and east strips and the west
# column each get a tap on a short trunk in the south strip, and the tree builder works below each
# tap. Each partition's clock pin gets a tap of its own right beside the pin, because the views'
# insertion delays hold only for a sharp edge at the pin. Early branches are then padded ahead of
# their taps, a partition counting the arrival at its clock pin plus the middle of its view's
# insertion delays.

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# strips
set engine [[$block findInst u_epoch] getBBox]
set stack_west 1e18
set stack_east 0
foreach inst [$block getInsts] {
  if {[string match u_slice* [$inst getName]]} {
    set stack_west [expr {min($stack_west, [[$inst getBBox] xMin])}]
    set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
  }
}
set south_top [$engine yMin]

# sinks of the core clock
# every load of the clock port's net is taken off it and sorted into its strip by position
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set strip_pins {south {} column {} west {} east {}}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    if {$y < $south_top} {
      set strip south
    } elseif {$x < [$engine xMin]} {
      set strip column
    } elseif {$x < $stack_west} {
      set strip west
    } elseif {$x > $stack_east} {
      set strip east
    } else {
      set strip south
    }
    dict lappend strip_pins $strip $iterm
  }
  $iterm disconnect
}

# trunk
# the root stands by the clock pin, and the east strip's tap is reached through one repeater in
# the middle of the south strip
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$pin_box xMin]]
set row_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set south_y [expr {$row_y + 5 * 0.27}]
set channel_x [expr {([ord::dbu_to_microns [$engine xMax]] + [ord::dbu_to_microns $stack_west]) / 2}]
set east_x [expr {([ord::dbu_to_microns $stack_east] + [ord::dbu_to_microns [[$block getCoreArea] xMax]]) / 2}]
set middle_x [expr {($port_x + $east_x) / 2}]
set root_net [clock_buffer clock_root $::env(CTS_ROOT_BUFFER) $port_net $port_x $row_y]
set repeater_net [clock_buffer clock_repeater_east $::env(CTS_ROOT_BUFFER) $root_net $middle_x $south_y]

# taps
set column_x [expr {([ord::dbu_to_microns [[$block getCoreArea] xMin]] + [ord::dbu_to_microns [$engine xMin]]) / 2}]
set tap_inputs [dict create south $root_net column $root_net west $root_net east $repeater_net]
set tap_places [dict create south [list $middle_x $south_y] column [list $column_x $south_y] west [list $channel_x $south_y] \
  east [list $east_x $south_y]]
# the column's, west strip's and east strip's taps stand at the middle height of their sinks, fed
# through a repeater in the south strip; a tap in the south strip put 165 um of wire between the
# west tap and the steering's clock gates in the channel
set tap_nets {}
dict for {strip pins} $strip_pins {
  lassign [dict get $tap_places $strip] x y
  set input [dict get $tap_inputs $strip]
  if {$strip ne "south" && [llength $pins]} {
    set sum 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set sum [expr {$sum + [ord::dbu_to_microns $pin_y]}]
    }
    set middle_y [expr {$sum / [llength $pins]}]
    if {$middle_y - $y > $::env(CLOCK_TRUNK_REACH) / 4.0} {
      set input [clock_buffer clock_repeater_${strip}_strip $::env(CTS_ROOT_BUFFER) $input $x $y]
      set y $middle_y
    }
  }
  set net [clock_buffer clock_tap_$strip $::env(CTS_ROOT_BUFFER) $input $x $y]
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set tap_nets $strip $net
  puts "clock tap $strip: [llength $pins] sinks"
}

# partition taps
# a trunk in the south strip feeds the partitions' taps, through repeaters where a tap lies more
# than CLOCK_TRUNK_REACH from the nearest trunk buffer. Each tap stands just outside its
# partition's edge at the clock pin.
set trunk_net [clock_buffer clock_trunk_partitions $::env(CTS_ROOT_BUFFER) $root_net $channel_x [expr {$south_y + 2 * 0.27}]]
set trunk_points [list [list $channel_x [expr {$south_y + 2 * 0.27}] $trunk_net]]
set reach $::env(CLOCK_TRUNK_REACH)
set partition_taps {}
set partition_of_tap {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set outline [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set edges [list \
    [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMin] - [ord::microns_to_dbu 3.0]}] $pin_y] \
    [list [expr {[$outline xMax] - $pin_x}] [expr {[$outline xMax] + [ord::microns_to_dbu 1.0]}] $pin_y] \
    [list [expr {$pin_y - [$outline yMin]}] $pin_x [expr {[$outline yMin] - [ord::microns_to_dbu 1.5]}]] \
    [list [expr {[$outline yMax] - $pin_y}] $pin_x [expr {[$outline yMax] + [ord::microns_to_dbu 0.5]}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap tap_x tap_y
  lappend partition_taps [list $iterm [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
}
proc distance {from x y} {
  expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}
}
set partition_taps [lmap entry [lsort -real -index 0 [lmap entry $partition_taps {
  list [distance [lindex $trunk_points 0] {*}[lrange $entry 1 2]] {*}$entry
}]] {lrange $entry 1 end}]
foreach entry $partition_taps {
  lassign $entry iterm x y
  set name [[$iterm getInst] getName]
  set source [lindex $trunk_points 0]
  foreach point $trunk_points {
    if {[distance $point $x $y] < [distance $source $x $y]} {
      set source $point
    }
  }
  # repeaters go up the channel first, then across
  set count 0
  while {[distance $source $x $y] > $reach} {
    lassign $source source_x source_y source_net
    set step_y [expr {min($reach, abs($y - $source_y))}]
    set step_x [expr {min($reach - $step_y, abs($x - $source_x))}]
    set next_x [expr {$source_x + ($x > $source_x ? $step_x : -$step_x)}]
    set next_y [expr {$source_y + ($y > $source_y ? $step_y : -$step_y)}]
    set net [clock_buffer clock_trunk_${name}_$count $::env(CTS_ROOT_BUFFER) $source_net $next_x $next_y]
    set source [list $next_x $next_y $net]
    lappend trunk_points $source
    incr count
  }
  set net [clock_buffer clock_tap_$name $::env(CTS_ROOT_BUFFER) [lindex $source 2] $x $y]
  $iterm connect $net
  dict set tap_nets $name $net
  dict set partition_of_tap $name $iterm
  puts [format "clock tap %s at %.1f %.1f, %d trunk repeaters" $name $x $y $count]
}
global_connect
detailed_placement -max_displacement {500 200}

# registers far from their leaf
# the tree builder can hang a register on a leaf buffer far away (the error registers at the north
# end of the east strip were 85 um from theirs, with a 101 ps edge at TT). Such registers get a
# leaf of their own beside them, driven from the net above the old leaf, or through a repeater
# halfway where that net's driver is out of reach too.
proc far_registers {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    lassign [$clock getAvgXY] found_pin x y
    lassign [[$leaf findITerm Y] getAvgXY] found_leaf leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > [ord::microns_to_dbu $limit]} {
      lappend found [list $inst $leaf $x $y]
    }
  }
  return $found
}

# the tree builder is given the tap nets, the clock gates' outputs under them and the fabric clock
set tree_nets [lmap strip [dict keys $strip_pins] {[dict get $tap_nets $strip] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement -max_displacement {500 200}

set groups {}
foreach entry [far_registers $::env(CLOCK_LEAF_REACH)] {
  lassign $entry inst leaf x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_leaf group_x group_y members
    if {$group_leaf eq $leaf && abs($group_x - $x) + abs($group_y - $y) < [ord::microns_to_dbu 20]} {
      lset groups $index 3 [concat $members [list $inst]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $leaf $x $y [list $inst]]
  }
}
set own_leaves 0
foreach group $groups {
  lassign $group leaf x y members
  set parent [[$leaf findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$parent getFirstOutput] getInst] getLocation] parent_x parent_y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set parent_x [ord::dbu_to_microns $parent_x]
  set parent_y [ord::dbu_to_microns $parent_y]
  if {abs($parent_x - $x) + abs($parent_y - $y) > 2 * $::env(CLOCK_LEAF_REACH)} {
    set parent [clock_buffer clock_leaf_repeater_$own_leaves $::env(CTS_BUFFERS) $parent \
      [expr {($parent_x + $x) / 2}] [expr {($parent_y + $y) / 2}]]
  }
  set net [clock_buffer clock_leaf_$own_leaves $::env(CTS_BUFFERS) $parent $x $y]
  foreach inst $members {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  puts "clock_leaf_$own_leaves: [llength $members] registers from [$leaf getName], among them [[lindex $members 0] getName]"
  incr own_leaves
}
global_connect
detailed_placement -max_displacement {500 200}

# insertion delays of the partitions' views
set insertion {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text match cell
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text match shortest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text match longest
  dict set insertion $cell [expr {($shortest + $longest) / 2}]
  puts "insertion delay of $cell: $shortest to $longest ps"
}

# registers under each tap
# a gated register counts with its clock gate, and the rest are the tap's plain registers. The
# fabric clock has no tap, and its gates are balanced against its plain registers in the same way,
# because its port budgets count from the mean arrival of all of its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set fabric_net [[$block findBTerm hclk] getNet]
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    if {$net eq $::fabric_net} {
      return fabric
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] match strip]} {
      return $strip
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set strip [tap_of [$inst findITerm CLK]]
    if {$strip ne ""} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      lappend gates [list $inst $strip $registers]
      foreach register $registers {
        dict set gated $register 1
      }
    }
  }
}
set plain_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDF* $master] || [string match DFF* $master]) && ![dict exists $gated $inst]} {
    set strip [tap_of [$inst findITerm CLK]]
    if {$strip ne ""} {
      dict lappend plain_registers $strip $inst
    }
  }
}

# branch arrivals
# a strip's arrival is the mean over its plain registers, a partition's the arrival at its clock
# pin plus the middle of its view's insertion delays
proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {[llength $insts] ? $sum / [llength $insts] : 0.0}]
}
proc branch_arrival {strip} {
  if {![dict exists $::partition_of_tap $strip]} {
    return [mean_arrival [dict get $::plain_registers $strip]]
  }
  set inst [[dict get $::partition_of_tap $strip] getInst]
  set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
  return [expr {$arrival + [dict get $::insertion [[$inst getMaster] getName]]}]
}

# padding
# each early branch gets buffers ahead of its tap, one at a time, until it is within half a
# buffer's delay of its aim. The aim is the latest branch, and CLOCK_SLICE_LAG later for the
# slices: their write inputs take the address fold and the steering in the channel, and the
# views' setup arcs carry no derate, so flat timing read those paths 30 ps worse than the views.
proc lag {strip} {
  if {[dict exists $::partition_of_tap $strip]
      && [[[[dict get $::partition_of_tap $strip] getInst] getMaster] getName] eq "line_slice"} {
    return $::env(CLOCK_SLICE_LAG)
  }
  return 0.0
}
proc pad_branches {} {
  estimate_parasitics -placement
  set arrivals [dict map {strip net} $::tap_nets {branch_arrival $strip}]
  puts "branch arrivals: $arrivals"
  set ::target [tcl::mathfunc::max {*}[lmap {strip arrival} $arrivals {expr {$arrival - [lag $strip]}}]]
  set pads 0
  dict for {strip net} $::tap_nets {
    set tap [[$net getFirstOutput] getInst]
    if {![dict exists $::pads_of $strip]} {
      dict set ::pads_of $strip {}
    }
    for {set count 0} {$count < 30} {incr count} {
      if {$::target + [lag $strip] - [branch_arrival $strip] < $::env(CLOCK_PAD_STEP) / 2.0} {
        break
      }
      lassign [$tap getLocation] x y
      set input [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      set index [llength [dict get $::pads_of $strip]]
      set pad_net [clock_buffer clock_pad_${strip}_$index $::env(CTS_BUFFERS) $input \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [$tap findITerm A] connect $pad_net
      dict lappend ::pads_of $strip [$pad_net getFirstOutput]
      estimate_parasitics -placement
      incr pads
    }
  }
  puts "clock pads: $pads"
}
set pads_of {}
pad_branches

# trimming
# a pad's delay is one coarse step, so each branch's last pads take the master from
# CLOCK_PAD_MASTERS that brings the branch nearest its aim
proc trim_pads {} {
  set swaps 0
  dict for {strip pads} $::pads_of {
    foreach iterm [lrange $pads end-1 end] {
      set inst [$iterm getInst]
      set best [[$inst getMaster] getName]
      set error [expr {abs($::target + [lag $strip] - [branch_arrival $strip])}]
      foreach master $::env(CLOCK_PAD_MASTERS) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [expr {abs($::target + [lag $strip] - [branch_arrival $strip])}]
        if {$trial < $error - 0.05} {
          set best $master
          set error $trial
        }
      }
      if {[[$inst getMaster] getName] ne $best} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
      }
      incr swaps
    }
  }
  return $swaps
}
trim_pads
puts "branch arrivals after padding, aim [format %.1f $target] ps and [format %.1f $::env(CLOCK_SLICE_LAG)] ps later for slices:\
  [dict map {strip net} $tap_nets {format %.1f [branch_arrival $strip]}]"

# clock gates
# the tree builder doesn't balance a gate's branch against the plain registers of its tap, so a
# gate whose registers arrive late is moved up its tree one level at a time, up to the level below
# the tap, and one that went too far is padded back
set moves 0
foreach gate $gates {
  lassign $gate inst strip registers
  set plain [branch_arrival $strip]
  for {set level 0} {$level < 12} {incr level} {
    set clock [$inst findITerm CLK]
    set output [[$clock getNet] getFirstOutput]
    if {$output eq "NULL" || [mean_arrival $registers] - $plain < $::env(CLOCK_PAD_STEP) / 2.0} {
      break
    }
    set driver [$output getInst]
    if {[string match clock_r* [$driver getName]] || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    # a gate goes no higher than its tap's net, and onto that net only from within CLOCK_LEAF_REACH
    # of the tap, because three gates 165 um away made the whole west branch 38 ps late
    set parent [[$driver findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && [regexp {^clock_(tap|pad|trunk|repeater)} [[$parent_driver getInst] getName]]} {
      lassign [[$parent_driver getInst] getLocation] tap_x tap_y
      lassign [$inst getLocation] gate_x gate_y
      if {![string match clock_tap_* [[$parent_driver getInst] getName]]
          || abs($tap_x - $gate_x) + abs($tap_y - $gate_y) > [ord::microns_to_dbu $::env(CLOCK_LEAF_REACH)]} {
        break
      }
    }
    $clock disconnect
    $clock connect $parent
    estimate_parasitics -placement
    incr moves
  }
  for {set count 0} {$count < 16} {incr count} {
    if {[mean_arrival $registers] - $plain > -$::env(CLOCK_PAD_STEP) / 2.0} {
      break
    }
    set clock [$inst findITerm CLK]
    set input [$clock getNet]
    $clock disconnect
    lassign [$inst getLocation] x y
    set pad_net [clock_buffer clock_pad_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$count $::env(CTS_BUFFERS) \
      $input [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $clock connect $pad_net
    estimate_parasitics -placement
    incr moves
  }
}
puts "clock gate moves and pads: $moves"
global_connect
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

# dangling buffers
# a gate moved up its tree can leave the buffers that fed it with no load
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^(clkbuf|clock)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      lappend dangling $inst
    }
  }
  if {![llength $dangling]} {
    break
  }
  foreach inst $dangling {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "clock buffers without load removed: $removed"

# the branches are padded and trimmed again at their legal places
pad_branches
trim_pads
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement
puts "branch arrivals at legal places: [dict map {strip net} $tap_nets {format %.1f [branch_arrival $strip]}]"

# spread of the registers' arrivals under each tap and gate
dict for {strip registers} $plain_registers {
  set arrivals [lsort -real [lmap inst $registers {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]]
  puts [format "plain registers of tap %s: %d, arrival %.1f to %.1f ps" $strip [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
foreach gate $gates {
  lassign $gate inst strip registers
  set arrivals [lsort -real [lmap register $registers {get_property [get_pins [$register getName]/CLK] arrival_max_rise}]]
  puts [format "registers of gate %s: %d, arrival %.1f to %.1f ps" [$inst getName] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
