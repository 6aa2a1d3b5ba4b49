source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# cell and macro area
# each flop counts at the size of its scan twin, which replaces it before placement
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_} twin]} {
    set master [[ord::get_db] findMaster $twin]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %d, flops %d, cell area with scan %.1f um2, macro area %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# outline
if {$design ne "fence_tracker"} {
  # a partition has the height of its plan, and the width that meets its utilization target. Where
  # the top was planned around a partition's outline, that width is its limit, and the utilization
  # rises instead
  set core_height $::env(CORE_HEIGHT)
  set core_width [snap [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $core_height}] $site_width]
  if {[info exists ::env(CORE_WIDTH_MAX)] && $core_width > $::env(CORE_WIDTH_MAX)} {
    puts [format "core width %.3f um held at %.3f um" $core_width $::env(CORE_WIDTH_MAX)]
    set core_width $::env(CORE_WIDTH_MAX)
  }
  set reserve 0.0
} else {
  # the top's own cells fill the west channel, the south strip and an east strip, whose width
  # takes the area that the other two leave at the top's utilization
  set engine_master [[ord::get_db] findMaster epoch_engine]
  set slice_master [[ord::get_db] findMaster line_slice]
  set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
  set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
  set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
  set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
  set column $::env(WEST_COLUMN)
  set channel $::env(WEST_CHANNEL)
  set south_height $::env(SOUTH_STRIP)
  set stack_width [expr {$column + $engine_width + $channel + $slice_width}]
  set logic_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set east_width [snap [expr {max($::env(EAST_STRIP_MIN), \
    ($logic_area - $channel * $engine_height - $south_height * $stack_width) / ($engine_height + $south_height))}] $site_width]
  set core_width [snap [expr {$stack_width + $east_width}] $site_width]
  # one row of headroom above the stack, because place_macro moves a macro onto its pin tracks
  set core_height [snap [expr {$south_height + $engine_height + $row_height}] $row_height]
  # the north tenth of the outline lies outside the core, so it gets no rows, cells or straps; the
  # second revision cedes it
  if {[info exists ::env(NORTH_RESERVE)]} {
    set reserve $::env(NORTH_RESERVE)
  } else {
    set reserve [snap [expr {($core_height + 2 * $margin) / 9.0}] $row_height]
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin + $reserve}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

switch $design {
  line_slice {
    # macro columns
    # bank 0 (macros 0 to 3) stands at the west end with its pins facing east, bank 1 at the
    # east end facing west, so that every pin edge faces the slice's logic or a pin channel
    set ram_width 16.72
    set ram_height 21.6
    set strip $::env(MACRO_EDGE_STRIP)
    set channel $::env(MACRO_CHANNEL)
    # the two macros of a column stand a few rows apart, because the upper one's lowest pins lie
    # 0.048 um above its edge and a wire to them breaks M4 spacing to the lower macro when they abut
    set stack_gap $::env(MACRO_STACK_GAP)
    set bottom [expr {$margin + [snap [expr {($core_height - 2 * $ram_height - $stack_gap) / 2}] $row_height]}]
    set top [expr {$bottom + $ram_height + $stack_gap}]
    set west_outer [expr {$margin + $strip}]
    set west_inner [snap [expr {$west_outer + $ram_width + $channel}] $site_width]
    set east_outer [snap_down [expr {$margin + $core_width - $strip - $ram_width}] $site_width]
    set east_inner [snap_down [expr {$east_outer - $channel - $ram_width}] $site_width]
    set columns [list \
      [list $west_outer MY] [list $west_outer MY] [list $west_inner MY] [list $west_inner MY] \
      [list $east_inner R0] [list $east_inner R0] [list $east_outer R0] [list $east_outer R0]]
    foreach inst [macros_of fakeram7_128x64] column $columns row {0 1 0 1 0 1 0 1} {
      lassign $column x orient
      place_at $inst $x [expr {$row ? $top : $bottom}] $orient
    }

    # pin edges
    # the clock pin stays where the top was planned with it, because its best place follows the
    # macros' clock pins and moved when the columns got their gap
    place_pin -pin_name core_clk -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0.042 $::env(CLOCK_PIN_Y)] \
      -pin_size {0.084 0.024}
    set west [get_ports {rst_n scan_en scan_in[*] scan_out[*] wr_* rt_*}]
    set east [get_ports {iw_* go_* sn_* sr_* sq_* err_go occupancy[*]}]
    set south {}
    set north {}
  }

  epoch_engine {
    # macro column
    # one column near the west edge with its pins facing east into the logic, the two issued
    # copies and the acked counts side by side in the middle, the flag queue below them
    set stack [list \
      [lindex [macros_of fakeregfile_64x64] 0] \
      [$block findInst u_acked.u_macro] \
      [$block findInst u_issued_b.u_macro] \
      [$block findInst u_issued_a.u_macro]]
    set gap 2.16
    set stack_height [expr {28.0 + 3 * 33.6 + 3 * $gap}]
    set x [expr {$margin + $::env(MACRO_EDGE_STRIP)}]
    set y [expr {$margin + [snap [expr {($core_height - $stack_height) / 2}] $row_height]}]
    foreach inst $stack {
      place_at $inst $x $y MY
      set y [expr {$y + [snap [ord::dbu_to_microns [[$inst getMaster] getHeight]] $row_height] + $gap}]
    }

    # pin edges
    set west [get_ports {desc_* fc_*}]
    set east [get_ports {is_* fr_* flag_inside rt_* err_desc_*}]
    set south [get_ports {core_clk rst_n scan_en scan_in[*] scan_out[*] query_*}]
    set north {}
  }

  fence_tracker {
    # partitions
    # the engine column stands near the west edge of the core and the slices stack north to south
    # beside it, u_slice0 at the north, with the plan's gap between them. A narrow column of rows
    # west of the engine takes the west ports' buffers and the registers that sample them, because
    # no signal can cross the engine from west to east below M8.
    set x [expr {$margin + $column}]
    set y [expr {$margin + $south_height}]
    place_at [$block findInst u_epoch] $x $y R0
    set x [snap [expr {$x + $engine_width + $channel}] $site_width]
    foreach index {3 2 1 0} {
      place_at [$block findInst u_slice$index] $x $y R0
      set y [expr {$y + $slice_height + $::env(SLICE_GAP)}]
    }

    # north reserve
    # signal routing is blocked over the reserve except in a corridor above the east strip, because
    # no signal can cross a slice from west to east below M8
    set reserve_bottom [expr {$die_height - $reserve}]
    set east_strip [expr {[ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]] + $halo}]
    set corridor_left [snap [expr {$east_strip + 2.16}] $site_width]
    set corridor_right [expr {$corridor_left + 6.48}]
    foreach layer [expr {$reserve > 0 ? {M1 M2 M3 M4 M5 M6 M7} : {}}] {
      set routing_layer [$tech findLayer $layer]
      odb::dbObstruction_create $block $routing_layer 0 [ord::microns_to_dbu $reserve_bottom] \
        [ord::microns_to_dbu $corridor_left] [ord::microns_to_dbu $die_height]
      odb::dbObstruction_create $block $routing_layer [ord::microns_to_dbu $corridor_right] \
        [ord::microns_to_dbu $reserve_bottom] [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
    }

    # pin edges
    set west [get_ports {desc_* fc_*}]
    set east [get_ports {iw_* go_* snp_* sr_*}]
    set south [get_ports {core_clk core_rst_n hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready
      hwdata[*] hrdata[*] hreadyout hresp scan_en test_mode scan_in[*] scan_out[*]}]
    set north [get_ports {err_link err_descriptor}]
    # the pins keep a micron from the reserve's obstructions, where a via at the pin broke M4 spacing
    set north_interval [expr {$corridor_left + 1.08}]-[expr {$corridor_right - 1.08}]
  }
}

# rows and taps
# rows keep a halo from every macro, and taps stand at most 25 um apart
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# error output registers
# each one, with the inverter or buffer between it and its pin, stands fixed at the north end of
# the east strip, under the corridor and the pins
if {$design eq "fence_tracker"} {
  set row [expr {int(round($core_height / $row_height)) - 2}]
  foreach port {err_link err_descriptor} {
    set cell [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    while {$cell ne "NULL"} {
      $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $cell setLocation [ord::microns_to_dbu $corridor_left] [ord::microns_to_dbu [expr {$margin + $row * $row_height}]]
      $cell setPlacementStatus FIRM
      incr row -1
      if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        break
      }
      set cell [[[$cell findITerm A] getNet] getFirstOutput]
      set cell [expr {$cell eq "NULL" ? "NULL" : [$cell getInst]}]
    }
  }
}

# pins
# side pins stay clear of the corners and, at the top, of the north reserve
set side_top [expr {$die_height - $reserve - 2 * $margin}]
foreach {edge ports} [list left $west right $east bottom $south top $north] {
  if {![llength $ports]} {
    continue
  }
  set names [lmap port $ports {get_full_name $port}]
  if {$edge in {left right}} {
    set_io_pin_constraint -pin_names $names -region $edge:[expr {2 * $margin}]-$side_top
  } elseif {$edge eq "top" && [info exists north_interval]} {
    set_io_pin_constraint -pin_names $names -region $edge:$north_interval
  } else {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
}
if {[info exists ::env(PIN_FILE)]} {
  # pins of an earlier revision
  # every pin stands where the file puts it, and the north edge's pins keep their x on the new edge
  set channel [open $::env(PIN_FILE)]
  set lines [lrange [split [string trim [read $channel]] \n] 2 end]
  close $channel
  foreach line $lines {
    lassign [split $line ,] port layer x y width height edge
    if {$edge eq "north"} {
      set y [expr {$die_height - $height / 2}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
  }
  if {[llength $lines] != [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]} {
    error "[llength $lines] pins in $::env(PIN_FILE) for a different number of signal ports"
  }
} else {
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance [expr {2 * $margin}] -min_distance 0.144
}

# report
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "floorplan utilization %.1f%% (cells with scan and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(BUILD_DIR)/floorplan.odb
