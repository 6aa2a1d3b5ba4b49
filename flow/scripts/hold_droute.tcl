# the detailed route stage as it stands, read from the repaired layout's global route
set channel [open [file join [file dirname [info script]] droute.tcl]]
set text [read $channel]
close $channel
if {![regsub {\$::env\(BUILD_DIR\)/groute\.odb} $text {$::env(BUILD_DIR)/hold_groute.odb} text]} {
  error "hold_droute: no global route database named in droute.tcl"
}
eval $text

# the first route had none, so a violation here stops the stage
if {$drc > 0} {
  error "hold_droute: $drc routing violations"
}
