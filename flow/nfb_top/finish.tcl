# Top level finish

# Fill the rows with plain fillers, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Metal density fill by the kit's rules
density_fill -rules $kit_platform/fill.json

# Hand-off netlist and parasitics
write_verilog $build/$design.v
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/$design.spef
