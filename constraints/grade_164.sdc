# Measured shortest period, 6.11 ns (164 MHz)

# clk period in mode func, read by both levels. Only sign-off's slack runs
# read this file, to time the layouts at the shortest period that the
# partition meets (its SRAM reads bind it); no layout is built or signed off
# at it.
set ::clk_period 6.11
