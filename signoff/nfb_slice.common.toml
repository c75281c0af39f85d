# Nitratine-FB slice partition, sign-off settings of both speed grades, which
# each grade's configuration includes after the limits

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
