# Router options that OpenROAD lacks

# Bound the skew that the tree builder would otherwise spend on timing
set cts_options [list -max_skew $clock_max_skew]
