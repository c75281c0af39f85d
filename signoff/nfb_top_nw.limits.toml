# Nitratine-FB top level, north-west derivative, limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Sign-off allows 1.5 times this setting, so synthesis may give up to
# 46,000 cells in the top's own logic, twice the planned 23,000
cells = 30667

# Share of the 2.5% static drop allowed on each rail
[limits]
ir_drop_pct = 1.0

# Signals up to TopMetal1, below the chip's TopMetal2 straps
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# Register-port clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# BICM cells
[[timing.port]]
name = "bicm*"
modes = ["func"]
input_ns = [0.0, 3.4]

# Carriers to the IFFT neighbour
[[timing.port]]
name = "ifft*"
modes = ["func"]
output_ns = [0.0, 2.7]

# Register port on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Symbol time of at most 3,408 / P + 16 cycles in the sustained workload
[[goal]]
figure = "symbol_overhead_cycles"
value = "bench_symbol_cycles - 3408 / bench_lanes"
max = 16

# Carrier request to output in the sustained workload, without bank contention
[[goal]]
figure = "bench_request_latency"
max = 11

# Bounding box of the tall L: 2,640 um wide, and no larger than the first
# product's planned box (2,640 x 3,322.7 um). The starting utilization of 62%
# gives about 2,640 x 3,250 um.
# The L's own area, at most 7 mm2, is measured by the project's floorplan check.
[[goal]]
figure = "die_area_um2"
max = 8771920
