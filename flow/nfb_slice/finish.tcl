# Slice finish

# Fill the rows with plain fillers, since decap cells break Metal1 spacing.
# Metal fill is left to the chip, whose TopMetal wiring runs over the partition.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Hand-off netlist and parasitics
write_verilog $build/$design.v
extract_for_timing $build/$design.spef 1
