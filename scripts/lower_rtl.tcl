# Lower RTL to Yosys's gate cells

yosys -import

# Read the libraries' cells as boxes
foreach library $::env(LIBERTY) {
  read_liberty -lib $library
}

# Elaborate, without the RTL's assertions, and keep BOXES as instances
set box_options {}
if {[info exists ::env(BOXES)]} {
  foreach module $::env(BOXES) {
    lappend box_options --blackboxed-module $module
  }
}
read_slang {*}$::env(RTL_FILES) --top $::env(TOP) {*}$box_options --ignore-assertions
hierarchy -top $::env(TOP)
yosys proc
chformal -remove
flatten
opt_clean

# Turn flops with a constant asynchronous load into flops with a clear
opt_dff -nodffe -nosdff
memory_map
techmap

# Give every undriven or x bit the value 0
# The equivalence checker refuses an x on a gate's input, and 0 is one of the
# values that synthesis may choose for it.
setundef -zero
opt_clean
write_verilog -noattr -noexpr $::env(OUTPUT)

# Take the parameters off the boxes
# The equivalence checker refuses parameters on an instance, and a box is
# compared at its pins alone.
if {$box_options ne {}} {
  set file [open $::env(OUTPUT)]
  set netlist [read $file]
  close $file
  foreach module $::env(BOXES) {
    regsub -all -- "(\\m$module) #\\(.*?\n  \\) " $netlist {\1 } netlist
  }
  set file [open $::env(OUTPUT) w]
  puts -nonewline $file $netlist
  close $file
}
