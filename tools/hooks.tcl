# Router options that OpenROAD lacks

# Bound the skew that the tree builder would otherwise spend on timing
set cts_options [list -max_skew $clock_max_skew]

# Setup repair at the global routes changes only the cells of failing paths.
# Left to size every cell together, it upsized 421 cells of the top at
# 6.667 ns, most on paths that met, and hold repair then padded 68 ends with
# 437 buffers.
set global_route_setup_options {-few_cells}
