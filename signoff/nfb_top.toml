# Nitratine-FB top level, sign-off configuration

include = "signoff/nfb_top.limits.toml"
design = "designs/nfb_top.json"
patience = 4

[files]
synth = "build/nfb_top/synth/nfb_top.v"
def = "build/nfb_top/final.def"
gds = "build/nfb_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "nfb_slice"
lef = "build/nfb_slice/abstract/nfb_slice.lef"
gds = "build/nfb_slice/final.gds"
lib = { slow = "build/nfb_slice/abstract/nfb_slice_slow.lib", typical = "build/nfb_slice/abstract/nfb_slice_typ.lib", fast = "build/nfb_slice/abstract/nfb_slice_fast.lib" }
report = "build/signoff/nfb_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/nfb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first global placement"

[decks]
extra_rules = false
