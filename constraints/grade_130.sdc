# Speed grade, 130 MHz

# clk period in mode func, read by both levels. Sign-off's run of this grade
# reads this file ahead of the level's own constraints.
set ::clk_period 7.692
