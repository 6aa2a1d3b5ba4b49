set load_database $::env(BUILD_DIR)/floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design ne "fence_tracker"} {
  # partition grid
  # rails on M1 and M2, straps on M5 and M6, and every M6 strap is a supply pin for the top
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # macros
  # their M4 rails are picked up by the M5 straps that cross them
  set masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]]
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid macros -layers {M4 M5}

  # denser straps over narrow macros
  # a macro grid with straps of its own replaces the core's M5 straps over the macro and its halo,
  # and at 5.4 um only two straps of a net cross an 8.36 um register file
  if {[info exists ::env(MACRO_STRAP_PITCH)]} {
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.3
    add_pdn_connect -grid macros -layers {M5 M6}
  }
} else {
  # top grid
  # rails and M5/M6 straps feed the top's own rows, M7 joins the partitions' M6 pins to M8,
  # and M8 and M9 carry the supply from the bumps
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # M8 and M9 carry only the grid and have about 0.4 ohm a square, so their straps are dense and
  # take the layers' maximum width of 2 um. M7 keeps narrow straps because the top's signals cross
  # the partitions on it.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # the V6 and V8 cut pitches keep the via arrays inside the deck's cut spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # partitions
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {line_slice epoch_engine}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected == 0} {
  puts "every supply pin is on its net"
}

write_db $::env(BUILD_DIR)/pdn.odb
