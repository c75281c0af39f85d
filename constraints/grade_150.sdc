# Speed grade, 150 MHz

# clk period in mode func, read by both levels
set ::clk_period 6.667
