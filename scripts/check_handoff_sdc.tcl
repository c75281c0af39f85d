# Hand-off constraints read on the hand-off netlist

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set sdc_path $::env(SDC)
source flow/lib/kit.tcl
source flow/$layout/setup.tcl
set passed 0
set failed 0
proc result {name ok text} {
  if {$ok} {
    incr ::passed
    set word pass
  } else {
    incr ::failed
    set word FAIL
  }
  puts [format "check: %-10s %s  %s" $name $word $text]
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Read the file alone: no source of another file and no Tcl variable outside braces
if {[catch {open $sdc_path} file]} {
  result file 0 $file
  finish
}
set text [read $file]
close $file
set sources [regexp -all -line {^\s*source\M} $text]
regsub -all {\{[^{}]*\}} $text {} unbraced
set variables [regexp -all -inline {\$[A-Za-z_:]\w*} $unbraced]
result whole [expr {!$sources && ![llength $variables]}] \
  "[llength [split $text \n]] lines, $sources source commands, variables [lsort -unique $variables]"

# Load the netlist at the typical corner, which the constraints do not name
load_corners typ $macros
read_verilog $::env(NETLIST)
link_design $design

# Read the constraints, and fail on every message that they give
set messages ""
set status [catch {tee -variable messages -quiet [list read_sdc $sdc_path]} error]
set lines [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Error|not found}]
if {$status} {
  lappend lines $error
}
foreach line $lines {
  puts "check: read_sdc: $line"
}
result read [expr {!$status && ![llength $lines]}] "$sdc_path on $::env(NETLIST): [llength $lines] warnings or errors"

# Find the clocks
set clocks [all_clocks]
result clocks [expr {[llength $clocks] > 0}] "clocks [lmap clock $clocks { get_name $clock }]"
finish
