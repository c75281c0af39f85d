# Nitratine-FB north-west derivative, sign-off configuration of the same
# layout at the 130 MHz grade

include = ["signoff/nfb_top_nw.limits.toml", "signoff/nfb_top.common.toml"]

[files]
synth = "build/nfb_top_nw/synth/nfb_top.v"
def = "build/nfb_top_nw/final.def"
gds = "build/nfb_top_nw/final.gds"

[vars]
grade = "130"
period = "7.692"

# The partition's run at the same grade, whose power each instance counts
partition_run = "build/signoff/nfb_slice_130"

# The workload runs at the grade's period, which power is judged at
[power]
workload = "test=workload +period_ns=$period"

# Scan pins of the clk chains in func, 40% of the 7.692 ns cycle outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.077]
output_ns = [0.0, 3.077]

# Power of the chip on the workload, each partition counted by its own run,
# the first product's goal
[[goal]]
figure = "power_mw"
max = 93.7

# Bounding box of release 1.7's derivative L: 2,640 x 3,295.64 um, at the
# starting utilization of 62% in the strip. Derived again from 1.7's
# synthesis, since the memory test grew the partition and the strip (finding
# MT-1); within the specification's 2,640 x 3,322.7 um.
[[goal]]
figure = "die_area_um2"
max = 8700490

# The 130 MHz grade
[[goal]]
figure = "period_ns"
max = 7.692

# Energy of one data symbol, power times the symbol time, the first
# product's goal at both grades
[[goal]]
figure = "symbol_energy_nj"
value = "power_mw * bench_symbol_cycles * period_ns / 1000"
max = 549.2
