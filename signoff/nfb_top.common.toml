# Nitratine-FB top level, sign-off settings of every layout of the top at
# both speed grades, which each configuration includes after its own limits

design = "designs/nfb_top.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "nfb_slice"
lef = "build/nfb_slice/abstract/nfb_slice.lef"
gds = "build/nfb_slice/final.gds"
lib = { slow = "build/nfb_slice/abstract/nfb_slice_slow.lib", typical = "build/nfb_slice/abstract/nfb_slice_typ.lib", fast = "build/nfb_slice/abstract/nfb_slice_fast.lib" }
report = "$partition_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/nfb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/nfb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first global placement"

[decks]
extra_rules = false

# Ready flags to BICM: the neighbour takes them into the register that
# launches its cells, so they get the cells' 3.4 ns share
[[timing.port]]
name = "bicm*ready*"
output_ns = [0.0, 3.4]

# Ready from the IFFT neighbour's load-window register, the carriers' 2.7 ns share
[[timing.port]]
name = "ifft_ready"
input_ns = [0.0, 2.7]

# Scan pins in shift, 40% of the 40 ns shift cycle outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# BICM and IFFT pins keep their functional budgets in shift
[[timing.port]]
name = "bicm*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "ifft*"
modes = ["shift"]
output_ns = [0.0, 2.7]

# Every pin: a neighbour's register through a mid-size buffer, one register
# input and about 40 um of wire as load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Register port handshake: the request level crosses into clk and the done
# level back into reg_clk, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done", "u_reg_port.request"]
reason = "four-phase handshake levels, each held until the other side answers"

# Address, write flag and write data are held by the handshake and taken in
# clk only after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "held from the request's rise to the done level's return, qualified by the synchronized request"

# Read data are held in clk until the request falls, and taken in reg_clk only
# after the synchronized done level. rst_n clears them only together with the
# done level, the done synchronizer and reg_rdata.
[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "changes only while the done level is 0 and is held from its rise until the request falls, qualified by the synchronized done level, and rst_n clears it only as it also clears the done synchronizer and reg_rdata"

# Resets: asserted asynchronously, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.meta", "u_port_reset_sync.synced", "u_answer_reset_sync.meta", "u_answer_reset_sync.synced"]
modes = ["func"]
reason = "the register port's reset synchronizers, of its request and of its answer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.synced", "u_answer_reset_sync.meta", "u_answer_reset_sync.synced"]
modes = ["func"]
reason = "the top's reset synchronizer for clk, and the register port's answer synchronizer, which rst_n also clears"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "each partition synchronizes rst_n itself, and its own sign-off checks that synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so the tester drives the resets directly"

# Bits 14 to 12 of an L1 cell are reserved and defined as 0, so no logic reads them
[[allow]]
what = "unread_input"
names = ["bicm_l1_cell[12]", "bicm_l1_cell[13]", "bicm_l1_cell[14]"]
reason = "reserved bits of the L1 cell, which the interface specification defines as 0"
