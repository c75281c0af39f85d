# Nitratine-FB slice partition, sign-off configuration at the 150 MHz grade

include = ["signoff/nfb_slice.limits.toml", "signoff/nfb_slice.common.toml"]

[vars]
grade = "150"
period = "6.667"

# The workload runs at the grade's period, which power is judged at
[power]
workload = "test=workload +period_ns=$period"

# Port budgets of the partition, derived in the plan: the top's launching
# register and up to 2.5 mm of repeated wire take 5.167 ns of the 6.667 ns
# cycle, and the partition keeps 1.5 ns at its pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.3, 5.167]
output_ns = [0.0, 5.167]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan pins in shift, half the 40 ns shift cycle on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.3, 20.0]
output_ns = [0.0, 20.0]

# Functional pins keep their budgets in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 5.167]
output_ns = [0.0, 5.167]
driver = "sg13g2_buf_4"
load_ff = 20

# Outline of release 1.7: 1,300 x 900.09 um, at the starting utilization of
# 63%. Derived again from 1.7's synthesis, since the memory-test controller
# took 1.4's outline to 64.8% at the floorplan (finding MT-1); within the
# specification's 1,175,200 um2.
[[goal]]
figure = "die_area_um2"
max = 1170117

# Power on the workload, 15% below release 1.2's 22.35 mW
[[goal]]
figure = "power_mw"
max = 19.0

# The 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# Energy of one data symbol, power times the symbol time, within 5% of
# release 1.4's 99.2 nJ at both grades
[[goal]]
figure = "symbol_energy_nj"
value = "power_mw * bench_symbol_cycles * period_ns / 1000"
max = 104.2
