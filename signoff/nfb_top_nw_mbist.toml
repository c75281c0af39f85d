# Nitratine-FB north-west derivative, sign-off configuration of the memory
# test at the 150 MHz grade, on the same layout

# A run of some checks alone counts a hardened block only by power.macro_mw,
# so the partition's power in the test comes from a file that make signoff
# writes from the partition's memory-test report (make mbist-partition-power)
include = ["signoff/nfb_top_nw.limits.toml", "signoff/nfb_top.common.toml", "$partition_run.power.toml"]

[files]
synth = "build/nfb_top_nw/synth/nfb_top.v"
def = "build/nfb_top_nw/final.def"
gds = "build/nfb_top_nw/final.gds"

[vars]
grade = "150"
period = "6.667"

# The partition's memory-test run, whose power each instance counts
partition_run = "build/signoff/nfb_slice_mbist"

# Power over the window of the memory test that the bench prints, in which
# all 23 SRAMs make an access in every cycle
[power]
workload = "test=reset_reg +period_ns=$period"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# Bounding box of release 1.7's derivative L: 2,640 x 3,295.64 um, at the
# starting utilization of 62% in the strip. Derived again from 1.7's
# synthesis, since the memory test grew the partition and the strip (finding
# MT-1); within the specification's 2,640 x 3,322.7 um.
[[goal]]
figure = "die_area_um2"
max = 8700490

# The 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# The workload's power and symbol energy goals are left out: they bound the
# data workload, not the production test, whose power is held only by the
# locked static drop.
