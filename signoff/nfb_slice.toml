# Nitratine-FB slice partition, sign-off configuration

include = "signoff/nfb_slice.limits.toml"
design = "designs/nfb_slice.json"
patience = 3

[files]
synth = "build/nfb_slice/synth/nfb_slice.v"
def = "build/nfb_slice/final.def"
gds = "build/nfb_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's SRAM, needed only by the top-level testbench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own bench reaches what only its ports show: inputs held
# through the reset release and a counter past bit 13
[[extra_bench]]
top = "nfb_slice_tb"
files = ["tb/nfb_tb_pkg.sv", "tb/nfb_slice_tb.sv"]
plusargs = ["+test=reset_release", "+test=short_symbols", "+test=ports"]

# The speed grade's period comes first: grade = "130" with period = "7.692"
# times the same layout at 130 MHz
[vars]
grade = "150"
period = "6.667"

# The workload runs at the grade's period, which power is judged at
[power]
workload = "test=workload +period_ns=$period"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/nfb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/nfb_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the partition synchronizes its reset itself, asserting asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in test, so the tester drives the reset directly"

[decks]
extra_rules = false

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

# Outline of release 1.4: 1,300 x 875.1 um, at the starting utilization of 63%
[[goal]]
figure = "die_area_um2"
max = 1137630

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
