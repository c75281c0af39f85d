# Timing of a stage in another mode

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set stage $::env(STAGE)
set mode $::env(MODE)
set build $::env(BUILD_DIR)
set reports $build/reports/$stage
source flow/lib/kit.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl

read_db $build/$stage.odb
load_corners $corners $macros
set_kit_rc
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_sdc [string map [list .sdc _$mode.sdc] $sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {drt finish}} {
  extract_for_timing $build/$stage.$mode.spef
} else {
  estimate_parasitics -placement
}

# Read the constraints again on these wires, since the port budgets count
# from the registers' mean clock arrival as the constraints find it
read_sdc [string map [list .sdc _$mode.sdc] $sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Setup and hold at every corner
set fields {slew capacitance fanout}
set out [open $build/$stage.$mode.summary w]
foreach corner $corners {
  puts $out "setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
}
close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields $fields -digits 3 > $reports/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields $fields -digits 3 > $reports/${mode}_hold.rpt
check_setup -verbose > $reports/${mode}_check_setup.rpt
