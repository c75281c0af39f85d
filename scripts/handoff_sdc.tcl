# Hand-off constraints of a mode

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set build $::env(BUILD_DIR)
source flow/lib/kit.tcl
source flow/$layout/setup.tcl

# Load the final layout with the hand-off parasitics of each corner
read_db $build/final.odb
load_corners $corners $macros
set_kit_rc
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF_PATTERN)]
}

# Read the mode on the built tree, so that every port budget names the
# register at the mean clock arrival, and write it out whole
set ::clock_tree_built 1
read_sdc $::env(SDC)
set written $::env(OUT).written
write_sdc -no_timestamp $written

# Name no library in the inputs' drivers, so that the file serves at every
# corner, and say where the budgets count from
set file [open $written]
set text [read $file]
close $file
file delete $written
regsub -all { -library [^ \n]+} $text {} text
set mode func
regexp "${layout}_(\\w+)\\.sdc\$" $::env(OUT) -> mode
set out [open $::env(OUT) w]
puts $out "# $design, mode $mode, constraints of the final layout"
puts $out "#"
puts $out "# Every port delay counts from the mean clock arrival at the block's own"
puts $out "# registers. The -reference_pin of each delay is the register whose clock"
puts $out "# arrives nearest that mean at every corner."
puts -nonewline $out $text
close $out
puts "constraints: wrote $::env(OUT) from $::env(SDC)"
