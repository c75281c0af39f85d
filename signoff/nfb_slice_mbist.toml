# Nitratine-FB slice partition, sign-off configuration of the memory test at
# the 150 MHz grade, on the same layout

include = ["signoff/nfb_slice.limits.toml", "signoff/nfb_slice.common.toml"]

[vars]
grade = "150"
period = "6.667"

# Power over the window of the memory test that the bench prints, in which
# all five banks make an access in every cycle
[power]
workload = "test=reset_reg +period_ns=$period"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# Outline of release 1.7: 1,300 x 900.09 um, at the starting utilization of
# 63%. Derived again from 1.7's synthesis, since the memory-test controller
# took 1.4's outline to 64.8% at the floorplan (finding MT-1); within the
# specification's 1,175,200 um2.
[[goal]]
figure = "die_area_um2"
max = 1170117

# The 150 MHz grade
[[goal]]
figure = "period_ns"
max = 6.667

# The workload's power and symbol energy goals are left out: they bound the
# data workload, not the production test, whose power is held only by the
# locked static drop.
