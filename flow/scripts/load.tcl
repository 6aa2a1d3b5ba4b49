# libraries by corner
if {![info exists load_corners]} {
  set load_corners {slow fast}
}
define_corners {*}$load_corners
# a view shared by two corners, such as a macro's typical one, is read the second time from a
# renamed copy, because the timer keeps one library of each name
set seen {}
foreach corner $load_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {$lib in $seen} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text "library(\\1_$corner)" text
      file mkdir $::env(BUILD_DIR)/views
      set lib $::env(BUILD_DIR)/views/[file rootname [file tail $lib]]_$corner.lib
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    lappend seen $lib
    read_liberty -corner $corner $lib
  }
}

# design
if {[info exists load_database]} {
  read_db $load_database
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(BUILD_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# parasitics estimate
# clock nets are estimated on M5, where the tree is routed, in place of the platform's 51 ohm/um
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $::env(FLOW_DONT_USE)
