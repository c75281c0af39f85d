# Database and reports of a level after a metal-only change

set design $::env(BLOCK)
set stage finish
set build $::env(BUILD_DIR)
set reports $build/reports/$stage
file mkdir $reports

source flow/lib/kit.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
source flow/lib/layout.tcl
source flow/$design/setup.tcl

# Read the spliced layout
read_kit_lefs $macros
read_def $build/finish.def
load_corners $corners $macros
set_kit_rc
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set stage_figures {}
read_block_constraints

# Antennas of the new wires, and the whole routing's opens
check_antennas -report_file $reports/antennas.rpt
dict set stage_figures antenna_violations [ant::antenna_violation_count]

write_db $build/finish.odb
report_stage $stage

# Hand-off netlist and parasitics
write_verilog $build/$design.v
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/$design.spef
