# Stage driver

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set stage $::env(STAGE)
set build $::env(BUILD_DIR)
set reports $build/reports/$stage
file mkdir $reports

source flow/lib/kit.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl

# Options that only the tools in use take, from the tool layer's hook
set cts_options {}
set global_route_setup_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Stages in order, each with the block's scripts that it runs
set stages {floorplan place cts grt drt finish}
set stage_scripts {
  floorplan {floorplan pdn}
  place     {place}
  cts       {cts}
  grt       {route}
  drt       {route eco}
  finish    {finish}
}
set position [lsearch -exact $stages $stage]
if {$position < 0} {
  error "unknown stage $stage"
}

# The partitions' budget views, which the level's repair reads in place of
# their timing views
if {[info exists budget_partitions]} {
  foreach partition $budget_partitions {
    dict set ::budget_view_dirs $partition $build/budget
  }
}

# Load the netlist, or the database of the stage before
if {$stage eq "floorplan"} {
  read_kit_lefs $macros
  load_corners $corners $macros
  read_verilog $build/synth/$design.v
  link_design $design
} else {
  read_db $build/[lindex $stages [expr {$position - 1}]].odb
  load_corners $corners $macros
}
set_kit_rc
set_dont_use $dont_use
set_thread_count $::env(THREADS)

# Constraints, with the tree's latencies once it is built
set ::clock_tree_built [expr {$position > [lsearch -exact $stages cts]}]
read_block_constraints

# A layout of another block's design runs that block's scripts wherever it
# has none of its own
foreach script [dict get $stage_scripts $stage] {
  set path flow/$layout/$script.tcl
  if {![file exists $path]} {
    set path flow/$design/$script.tcl
  }
  puts "stage $stage: $path"
  source $path
}

# Save and report
write_db $build/$stage.odb
write_def $build/$stage.def
report_stage $stage
