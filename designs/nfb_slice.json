{
 "top": "nfb_slice",
 "files": [
  "rtl/common/nfb_pkg.sv",
  "rtl/common/nfb_clock_gate.sv",
  "rtl/common/nfb_mbist.sv",
  "rtl/common/nfb_reset_sync.sv",
  "rtl/common/nfb_sram_512x32.sv",
  "rtl/common/nfb_sram_512x64.sv",
  "rtl/common/nfb_sync2.sv",
  "rtl/slice/nfb_bank_ctrl.sv",
  "rtl/slice/nfb_bank_map.sv",
  "rtl/slice/nfb_bank_walk.sv",
  "rtl/slice/nfb_fi_addr.sv",
  "rtl/slice/nfb_fi_write.sv",
  "rtl/slice/nfb_intake.sv",
  "rtl/slice/nfb_lane_queue.sv",
  "rtl/slice/nfb_mapper.sv",
  "rtl/slice/nfb_mapper_lane.sv",
  "rtl/slice/nfb_packetizer.sv",
  "rtl/slice/nfb_plp_table.sv",
  "rtl/slice/nfb_slice.sv",
  "rtl/slice/nfb_slice_mem.sv",
  "rtl/slice/nfb_slice_regs.sv",
  "rtl/slice/nfb_ti_addr.sv",
  "rtl/slice/nfb_ti_read.sv",
  "rtl/slice/nfb_ti_write.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "nfb_tb",
  "files": [
   "rtl/common/nfb_pkg.sv",
   "rtl/common/nfb_clock_gate.sv",
   "rtl/common/nfb_mbist.sv",
   "rtl/common/nfb_reset_sync.sv",
   "rtl/common/nfb_sram_512x32.sv",
   "rtl/common/nfb_sram_512x64.sv",
   "rtl/common/nfb_sync2.sv",
   "rtl/slice/nfb_bank_ctrl.sv",
   "rtl/slice/nfb_bank_map.sv",
   "rtl/slice/nfb_bank_walk.sv",
   "rtl/slice/nfb_fi_addr.sv",
   "rtl/slice/nfb_fi_write.sv",
   "rtl/slice/nfb_intake.sv",
   "rtl/slice/nfb_lane_queue.sv",
   "rtl/slice/nfb_mapper.sv",
   "rtl/slice/nfb_mapper_lane.sv",
   "rtl/slice/nfb_packetizer.sv",
   "rtl/slice/nfb_plp_table.sv",
   "rtl/slice/nfb_slice.sv",
   "rtl/slice/nfb_slice_mem.sv",
   "rtl/slice/nfb_slice_regs.sv",
   "rtl/slice/nfb_ti_addr.sv",
   "rtl/slice/nfb_ti_read.sv",
   "rtl/slice/nfb_ti_write.sv",
   "rtl/top/nfb_bicm_skid.sv",
   "rtl/top/nfb_merge.sv",
   "rtl/top/nfb_out_queue.sv",
   "rtl/top/nfb_pilot_map.sv",
   "rtl/top/nfb_preamble.sv",
   "rtl/top/nfb_reg_port.sv",
   "rtl/top/nfb_revision.sv",
   "rtl/top/nfb_scheduler.sv",
   "rtl/top/nfb_top.sv",
   "rtl/top/nfb_top_regs.sv",
   "tb/nfb_tb_pkg.sv",
   "tb/nfb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=reset_clk",
   "+test=reset_reg",
   "+test=regs",
   "+test=reconfig",
   "+test=starve",
   "+test=drain",
   "+test=preamble",
   "+test=ti_blocks_840",
   "+test=ti_blocks_small"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/nfb_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/nfb_slice/setup.tcl",
  "sdc": [
   "constraints/nfb_slice.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}