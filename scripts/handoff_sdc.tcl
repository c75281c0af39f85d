# Hand-off constraints of a mode

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
source flow/lib/kit.tcl
source flow/$design/setup.tcl

# Load the final layout with its extracted wires
read_db $build/final.odb
load_corners $corners $macros
set_kit_rc
read_spef $build/$design.spef

# Read the mode on the built tree, so that every port budget names the
# register at the mean clock arrival, and write it out whole
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
puts "constraints: wrote $::env(OUT) from $::env(SDC)"
