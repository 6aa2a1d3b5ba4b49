# scan chains
# a partition's scan flops are split into its two chains by position from west to east; the top's
# chain 0 takes its core_clk flops and chain 1 its hclk flops. Each chain snakes through bands of
# 40 rows so that its links stay short.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [clock_root [[$inst findITerm CLK] getNet]]]
  }
}
set flops [lsort -integer -index 0 $flops]
set domains $::env(SCAN_DOMAINS)
set chains [llength $domains]
set band [ord::microns_to_dbu 10.8]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [lindex $domains $chain]
  if {$domain eq "position"} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  } else {
    set members [lsearch -all -inline -exact -index 3 $flops $domain]
  }
  set ordered [lsort -command {apply {{a b} {
    set band_a [expr {[lindex $a 1] / $::band}]
    set band_b [expr {[lindex $b 1] / $::band}]
    if {$band_a != $band_b} {
      return [expr {$band_a - $band_b}]
    }
    set sign [expr {$band_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 0] - [lindex $b 0])}]
  }}} $members]

  # clock groups
  # at the top, the flops behind one clock gate are linked together and the groups follow one
  # another from west to east, because a link between two branches of the tree carries their skew
  # into its hold check
  if {$domain ne "position"} {
    set groups {}
    foreach entry $ordered {
      dict lappend groups [[[[lindex $entry 2] findITerm CLK] getNet] getName] $entry
    }
    set keyed {}
    dict for {name entries} $groups {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $entries]}] $entries]
    }
    set ordered [concat {*}[lmap group [lsort -real -index 0 $keyed] {lindex $group 1}]]

    # chain ends
    # the first and the last flop of a chain are port registers (of scan_in and scan_out), whose
    # clock arrival sign-off holds near the mean of the level's port registers, while a clock
    # gate's branch arrives later. So the chain starts on the flop on the plain tree nearest its
    # start and ends on the one nearest its end, other than a synchronizer's first stage.
    set plain {}
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      set inst [lindex $ordered $index 2]
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])
          && ![regexp {u_\w*sync[./]meta} [$inst getName]]} {
        lappend plain $index
      }
    }
    if {[llength $plain] < 2} {
      error "scan chain $chain: fewer than two flops on the plain clock tree of $domain for its ends"
    }
    set first [lindex $plain 0]
    set last [lindex $plain end]
    set ordered [concat [list [lindex $ordered $first]] \
      [lreplace [lreplace $ordered $last $last] $first $first] [list [lindex $ordered $last]]]
  }

  # a synchronizer's first stage may go anywhere in a chain but at its end, where scan_out would
  # carry its metastable value out of the level
  if {[llength $ordered] > 1 && [regexp {u_\w*sync[./]meta} [[lindex $ordered end 2] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the last flop drives scan_out in place of the tie cell that synthesis left on it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    # a tie net that still feeds other pins keeps working under a name of its own, since a netlist
    # would otherwise short it to the port of the same name
    $tie_net rename "scan_out_tie_$chain"
  }
  puts "scan chain $chain: [llength $ordered] flops"
}
