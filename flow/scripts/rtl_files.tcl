# usage: tclsh rtl_files.tcl RTL_DIR TOP [BLACKBOX ...]
# prints the source files that TOP elaborates, packages first

lassign $argv rtl_dir top
set blackboxes [lrange $argv 2 end]

proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  return $text
}

foreach path [lsort [glob -directory $rtl_dir *.sv *.v]] {
  set channel [open $path]
  set text [strip_comments [read $channel]]
  close $channel
  set source($path) $text
  foreach {match kind name} [regexp -all -inline -line {^\s*(module|package)\s+(\w+)} $text] {
    set defined($name) $path
    set kind_of($name) $kind
  }
}

set pending [list $top]
set needed {}
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  if {[dict exists $needed $name] || ![info exists defined($name)]} {
    continue
  }
  dict set needed $name 1
  if {$name ne $top && [lsearch -exact $blackboxes $name] >= 0} {
    continue
  }
  foreach word [lsort -unique [regexp -all -inline {\m[A-Za-z_]\w*\M} $source($defined($name))]] {
    if {$word ne $name && [info exists defined($word)] && [lsearch -exact $blackboxes $word] < 0} {
      lappend pending $word
    }
  }
}

set packages {}
set modules {}
foreach name [dict keys $needed] {
  if {[lsearch -exact $blackboxes $name] >= 0} {
    continue
  }
  if {$kind_of($name) eq "package"} {
    lappend packages [file normalize $defined($name)]
  } else {
    lappend modules [file normalize $defined($name)]
  }
}
puts [join [concat [lsort -unique $packages] [lsort -unique $modules]] " "]
