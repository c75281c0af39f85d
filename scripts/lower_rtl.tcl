# Lower RTL to Yosys's gate cells

yosys -import

# Read the libraries' cells as boxes
foreach library $::env(LIBERTY) {
  read_liberty -lib $library
}

# Elaborate, without the RTL's assertions
read_slang {*}$::env(RTL_FILES) --top $::env(TOP)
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
