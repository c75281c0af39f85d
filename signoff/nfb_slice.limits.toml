# Nitratine-FB slice partition, limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Sign-off allows 1.5 times this setting, so synthesis may give up to
# 52,000 cells, twice the planned 26,000
cells = 34667

# Share of the 2.5% static drop allowed on each rail
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Outline from the starting utilization of 63%: 1,300 x 904 um
[[goal]]
figure = "die_area_um2"
max = 1175200
