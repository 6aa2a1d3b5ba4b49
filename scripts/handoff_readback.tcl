# usage: HANDOFF_LEVEL=LEVEL [HANDOFF_ROOT=build/handoff] [HANDOFF_PARTITIONS=DIR] \
#   openroad -exit -no_init scripts/handoff_readback.tcl
set level $::env(HANDOFF_LEVEL)
set root [expr {[info exists ::env(HANDOFF_ROOT)] ? $::env(HANDOFF_ROOT) : "build/handoff"}]
set partition_root [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : $root}]
set dir $root/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set failed 0

proc item {ok name detail} {
  puts [format "%-4s  %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    set ::failed 1
  }
}

# runs a command in the caller's scope and returns what it printed, with a Tcl error as a line of its own
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$status} {
    append output "\n\[ERROR TCL\] $message"
  }
  return $output
}

proc complaints {output {allowed {}}} {
  set lines {}
  foreach line [split $output \n] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL) ([A-Z]+-[0-9]+|TCL)\]} $line -> severity code]
        && !($severity eq "WARNING" && $code in $allowed)} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

proc sample {names} {
  set names [lsort -dictionary $names]
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", ... ([llength $names] in all)"
  }
  return $text
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc read_sums {path} {
  set sums {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line -> hash name]} {
      dict set sums $name $hash
    }
  }
  close $channel
  return $sums
}

# a port table is a dict of bit name to direction, in lower case
proc compare_ports {name reference other} {
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $reference {
    if {![dict exists $other $port]} {
      lappend missing $port
    } elseif {[dict get $other $port] ne $direction} {
      lappend turned "$port ($direction, [dict get $other $port])"
    }
  }
  foreach port [dict keys $other] {
    if {![dict exists $reference $port]} {
      lappend extra $port
    }
  }
  set detail "[dict size $other] of [dict size $reference] ports"
  foreach {label list} [list "missing" $missing "not in the netlist" $extra "direction differs" $turned] {
    if {[llength $list]} {
      append detail "; $label: [sample $list]"
    }
  }
  item [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] $name $detail
}

# levels
# the second revision's module is still fence_tracker
set module [expr {$level eq "fence_tracker_rev2" ? "fence_tracker" : $level}]
set macros [dict create \
  line_slice {fakeram7_128x64} \
  epoch_engine {fakeregfile_128x64 fakeregfile_64x64}]
set partitions [expr {[dict exists $macros $level] ? {} : {line_slice epoch_engine}}]
set corners {slow typical fast}
set modes {func shift}
puts "handoff_readback: $level from $dir"

# checksums
set expected [list $level.gds $level.lef $level.v ${level}_pins.csv]
foreach corner $corners {
  lappend expected ${level}_$corner.lib ${level}_$corner.spef
}
if {[llength $partitions]} {
  lappend expected PARTITIONS.sha256
}
foreach mode $modes {
  lappend expected ${level}_$mode.sdc
}
if {![file isdirectory $dir]} {
  item 0 "hand-off folder" "$dir does not exist"
} elseif {![file exists $dir/SHA256SUMS]} {
  item 0 "SHA256SUMS" "missing"
} else {
  set sums [read_sums $dir/SHA256SUMS]
  set present {}
  foreach path [glob -nocomplain -directory $dir -tails *] {
    if {$path ne "SHA256SUMS"} {
      lappend present $path
    }
  }
  set absent {}
  set unlisted {}
  set unexpected {}
  foreach name $expected {
    if {$name ni $present} {
      lappend absent $name
    }
    if {![dict exists $sums $name]} {
      lappend unlisted $name
    }
  }
  foreach name [lsort -unique [concat $present [dict keys $sums]]] {
    if {$name ni $expected} {
      lappend unexpected $name
    }
  }
  set detail "[llength $expected] views expected, [llength $present] present, [dict size $sums] listed"
  foreach {label list} [list "absent" $absent "not listed" $unlisted "not a view" $unexpected] {
    if {[llength $list]} {
      append detail "; $label: [sample $list]"
    }
  }
  item [expr {![llength $absent] && ![llength $unlisted] && ![llength $unexpected]}] "file set" $detail
  foreach name [lsort [dict keys $sums]] {
    if {![file exists $dir/$name]} {
      item 0 "sha256 $name" "listed but absent"
    } else {
      set hash [sha256 $dir/$name]
      item [expr {$hash eq [dict get $sums $name]}] "sha256 $name" [string range $hash 0 15]
    }
  }
}

# the one extraction is copied to every corner
set spef_hashes {}
foreach corner $corners {
  set path $dir/${level}_$corner.spef
  lappend spef_hashes [expr {[file exists $path] ? [sha256 $path] : "missing"}]
}
item [expr {[llength [lsort -unique $spef_hashes]] == 1 && "missing" ni $spef_hashes}] "spef corners" \
  [expr {"missing" in $spef_hashes ? "missing at a corner" : "[llength [lsort -unique $spef_hashes]] distinct of [llength $corners]"}]

# every timing view carries the estimate note in its library comment
foreach corner $corners {
  set path $dir/${level}_$corner.lib
  set note ""
  if {[file exists $path]} {
    set channel [open $path]
    set head [read $channel 4096]
    close $channel
    regexp {\n\s*comment\s*:\s*"([^"]*)";} $head -> note
  }
  item [string match "ESTIMATE: *" $note] "note lib $corner" \
    [expr {$note eq "" ? "no estimate note in the library comment" : "[string range $note 0 47] ..."}]
}

# the partitions' views must be the ones their own checksums name, and the ones that the top lists
foreach partition $partitions {
  set views [list $partition.lef ${partition}_slow.lib]
  set sums_file $partition_root/$partition/SHA256SUMS
  if {![file exists $sums_file]} {
    item 0 "partition $partition" "no SHA256SUMS in $partition_root/$partition"
    continue
  }
  set sums [read_sums $sums_file]
  set listed {}
  if {[file exists $dir/PARTITIONS.sha256]} {
    set listed [read_sums $dir/PARTITIONS.sha256]
  }
  set bad {}
  foreach name $views {
    if {![file exists $partition_root/$partition/$name] || ![dict exists $sums $name]
        || [sha256 $partition_root/$partition/$name] ne [dict get $sums $name]
        || ![dict exists $listed $name] || [dict get $listed $name] ne [dict get $sums $name]} {
      lappend bad $name
    }
  }
  set detail "[join $views {, }] from $partition_root/$partition"
  if {[llength $bad]} {
    append detail "; absent or not as listed in SHA256SUMS and PARTITIONS.sha256: [join $bad {, }]"
  }
  item [expr {![llength $bad]}] "partition $partition" $detail
}

# kit and macro views
# the kit's own Liberty files warn about timing groups on output ports, which is theirs to fix
set output [captured {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT RVT SLVT} {
      foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*] {
        read_liberty $path
      }
    }
  }
  if {[dict exists $macros $level]} {
    foreach macro [dict get $macros $level] {
      read_lef $platform/lef/$macro.lef
      read_liberty $platform/lib/NLDM/$macro.lib
    }
  }
}]
set problems [complaints $output {STA-1212 ODB-0394}]
set kit_warnings [regexp -all {\[WARNING STA-1212\]} $output]
item [expr {![llength $problems]}] "kit views" \
  "[expr {[llength $problems] ? [lindex $problems 0] : "read at SS"}] ($kit_warnings kit warnings STA-1212)"

# netlist and link
set linked 0
if {[llength $partitions]} {
  set output [captured {
    foreach partition $partitions {
      read_lef $partition_root/$partition/$partition.lef
      read_liberty $partition_root/$partition/${partition}_slow.lib
    }
  }]
  set problems [complaints $output]
  item [expr {![llength $problems]}] "partition views" \
    [expr {[llength $problems] ? [lindex $problems 0] : "[join $partitions {, }] read"}]
}
if {![file exists $dir/$level.v]} {
  item 0 "link" "no netlist"
} else {
  set output [captured {
    read_verilog $dir/$level.v
    link_design $module
  }]
  # LEF-only cells (fillers, decaps) have no timing model
  set problems [complaints $output {ORD-2011}]
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength $problems] && [llength [$block getInsts]] == 0} {
    lappend problems "no instance linked"
  }
  if {$block ne "NULL"} {
    set physical 0
    set unmodelled {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[sta::find_liberty_cell $master] ne "NULL"} {
        continue
      }
      if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        incr physical
      } else {
        lappend unmodelled [$inst getName]
      }
    }
    if {[llength $unmodelled]} {
      lappend problems "instances without a timing model: [sample $unmodelled]"
    }
  }
  if {[llength $problems]} {
    item 0 "link" [join $problems "; "]
  } else {
    set linked 1
    item 1 "link" "$module, [llength [$block getInsts]] instances ($physical without timing, decaps and fillers)"
  }
}

# constraints by mode
# shift is read over func in the same session, and every message of either read fails its mode
foreach mode $modes {
  set path $dir/${level}_$mode.sdc
  if {!$linked} {
    item 0 "sdc $mode" "not read, the netlist is not linked"
    continue
  }
  if {![file exists $path]} {
    item 0 "sdc $mode" "missing"
    continue
  }
  set output [captured {
    read_sdc $path
  }]
  set problems [complaints $output]
  set channel [open $path]
  set clocks [regexp -all -line {^create_clock } [read $channel]]
  close $channel
  if {!$clocks} {
    lappend problems "no clock defined"
  }
  item [expr {![llength $problems]}] "sdc $mode" \
    [expr {[llength $problems] ? "[llength $problems] messages, first: [lindex $problems 0]" : "$clocks clocks, read without a message"}]
}

# ports of the netlist, the abstract, the timing views and the pin order
if {!$linked} {
  item 0 "ports" "not compared, the netlist is not linked"
} else {
  set netlist {}
  foreach bterm [$block getBTerms] {
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
  }

  set supplies {}
  set lef_path $dir/$level.lef
  set output [expr {[file exists $lef_path] ? [captured {read_lef $lef_path}] : "\[ERROR TCL\] missing"}]
  set problems [complaints $output]
  set master [[ord::get_db] findMaster $module]
  if {[llength $problems] || $master eq "NULL"} {
    item 0 "ports lef" [expr {[llength $problems] ? [lindex $problems 0] : "no macro $module"}]
  } else {
    set abstract {}
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
      }
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    compare_ports "ports lef" $netlist $abstract
    item [expr {[lsort $supplies] eq {VDD VSS}}] "supplies lef" [join [lsort $supplies] ", "]
  }

  foreach corner $corners {
    set path $dir/${level}_$corner.lib
    set before {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
      lappend before [[$iterator next] name]
    }
    $iterator finish
    set output [expr {[file exists $path] ? [captured {read_liberty $path}] : "\[ERROR TCL\] missing"}]
    set problems [complaints $output]
    set cell NULL
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
      set library [$iterator next]
      if {[$library name] ni $before} {
        set cell [$library find_liberty_cell $module]
      }
    }
    $iterator finish
    if {[llength $problems] || $cell eq "NULL"} {
      item 0 "ports lib $corner" [expr {[llength $problems] ? [lindex $problems 0] : "no cell $module"}]
      continue
    }
    set view {}
    set view_supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [sta::liberty_port_direction $port]
      # the views carry the supplies as plain input pins
      if {[$port is_pwr_gnd] || [$port name] in $supplies} {
        lappend view_supplies [$port name]
      } elseif {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          dict set view [[$members next] name] $direction
        }
        $members finish
      } else {
        dict set view [$port name] $direction
      }
    }
    $ports finish
    compare_ports "ports lib $corner" $netlist $view
    item [expr {[lsort $view_supplies] eq [lsort $supplies]}] "supplies lib $corner" [join [lsort $view_supplies] ", "]
  }

  # every row of the pin order names a port and lies on that port's shape in the abstract
  set path $dir/${level}_pins.csv
  if {![file exists $path]} {
    item 0 "pin order" "missing"
  } else {
    set channel [open $path]
    set order {}
    set off {}
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
        continue
      }
      lassign [split $line ,] port layer x y
      dict set order $port [expr {[dict exists $netlist $port] ? [dict get $netlist $port] : "none"}]
      if {![info exists shapes] || ![dict exists $shapes $port]} {
        continue
      }
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      set found 0
      foreach shape [dict get $shapes $port] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found 1
        }
      }
      if {!$found} {
        lappend off $port
      }
    }
    close $channel
    compare_ports "ports pin order" $netlist $order
    item [expr {![llength $off] && [info exists shapes]}] "pin order on lef" \
      [expr {[llength $off] ? "off its abstract pin: [sample $off]" : "[dict size $order] pins on their abstract shapes"}]
  }
}

puts "handoff_readback $level: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
