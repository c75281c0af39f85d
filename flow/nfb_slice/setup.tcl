# Slice partition settings

# Views and constraints
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow fast}
set sdc constraints/nfb_slice.sdc
set flow_free_ports {scan_en}
set dont_use $kit_dont_use

# Floorplan: 235 rows at 63% of the core. The die is 4.23 um taller than the
# rows and margins need, so that each top's notch edge, one partition and two
# channels above its strip, lands on a row of that top, where the IFFT port
# buffers stay within reach of their pins, while both strips keep 62% of
# their free area at placement.
set die_width 1300.0
set die_height 900.09
set core_margin {3.78 3.78 4.8 4.8}
set sram_halo 10.0
set pin_layers {Metal2 Metal4}
set loose_ports {clk rst_n scan_en scan_mode scan_in* scan_out*}
set signal_layers Metal2-Metal5
set strap_pitch 50.4

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_plain {*meta*}

# Placement
set place_density 0.65

# Placement: spare groups on a grid over the core, plus one at each SRAM's
# capture registers and one at the lane queue, and more wherever logic still
# lies beyond reach of them all
set spare_cells {sg13g2_dfrbp_1 sg13g2_mux2_2 sg13g2_a21o_2 sg13g2_nand2_2 sg13g2_nor2_2
  sg13g2_inv_2 sg13g2_buf_2 sg13g2_tiehi sg13g2_tielo}
set spare_pitch 150.0
set spare_reach 140.0
set spare_regions {lane_queue u_slice_mem.u_lane_queue.*}

# Clock tree
set clock_max_skew 0.15
# Clock tree of buf_4 and buf_8 only. With buf_16 as well, the tree took
# 0.48 mW more for the same latency (power-03).
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4
set sram_clock_lead 1.3
set hold_margin 0.1

# Routing
set antenna_margin 10

# Abstract: TopMetal1 holds only the supply straps, which are pins, so the LEF
# leaves that layer unblocked and the top routes between the straps
set abstract_open_layers {TopMetal1}
