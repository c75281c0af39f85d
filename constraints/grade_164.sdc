# Measured shortest period, 164 MHz

# clk period in mode func, read by both levels. Only sign-off's slack runs
# read this file, to measure the layouts at the shortest period that release
# 1.5 estimated; no layout is built or signed off at it.
set ::clk_period 6.10
