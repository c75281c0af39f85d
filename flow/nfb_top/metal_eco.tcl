# Top level metal-only change: STATUS[3] STALL_SEEN and revision 0x02

set eco_layers Metal2-Metal3

# Clear term of STATUS[3]: a top write to 0x002 with data bit 3 set. The
# write strobe and the address decode exist only inverted (net3085, _01077_),
# so a NOR gives their AND, beside the decode in group 20.
eco_connect spare_20_nor2_2 A net3085
eco_connect spare_20_nor2_2 B _01077_
eco_connect spare_20_nor2_2 Y eco_status_write
eco_connect spare_20_nand2_2 A eco_status_write
eco_connect spare_20_nand2_2 B u_reg_port.access_wdata\[3\]
eco_connect spare_20_nand2_2 Y eco_stall_clear_n

# Next state: set by a stall (_01818_, ifft_valid and not ifft_ready), else
# held unless cleared, in group 4 between the clear term and the flag
eco_connect spare_4_a21o_2 A1 u_regs.stall_seen
eco_connect spare_4_a21o_2 A2 eco_stall_clear_n
eco_connect spare_4_a21o_2 B1 _01818_
eco_connect spare_4_a21o_2 X eco_stall_next

# Flag with its scan mux in group 23, beside the read data registers. It
# joins the chain between access_rdata[21] and access_rdata[3].
eco_connect spare_23_mux2_2 A0 eco_stall_next
eco_connect spare_23_mux2_2 A1 u_regs.access_rdata\[21\]
eco_connect spare_23_mux2_2 S net3735
eco_connect spare_23_mux2_2 X eco_stall_d
eco_connect spare_23_dfrbp_1 D eco_stall_d
eco_connect spare_23_dfrbp_1 RESET_B net3837
eco_connect spare_23_dfrbp_1 CLK clknet_leaf_8_clk
eco_connect spare_23_dfrbp_1 Q u_regs.stall_seen

# The flag takes its clock ahead of the read data registers' gate, 0.28 ns
# early at the fast corner, so three spares of the group delay its scan path:
# the buffer, then the NAND with both inputs joined and the inverter
eco_connect spare_23_buf_2 A u_regs.stall_seen
eco_connect spare_23_buf_2 X eco_stall_scan_buffered
eco_connect spare_23_nand2_2 A eco_stall_scan_buffered
eco_connect spare_23_nand2_2 B eco_stall_scan_buffered
eco_connect spare_23_nand2_2 Y eco_stall_scan_n
eco_connect spare_23_inv_2 A eco_stall_scan_n
eco_connect spare_23_inv_2 Y eco_stall_scan
eco_connect u_regs.access_rdata\[3\]\$_DFF_PP0_ SCD eco_stall_scan
eco_scan_insert {u_regs.access_rdata[21]$_DFF_PP0_} spare_23_dfrbp_1

# Read path: STATUS[3] joins bit 3 of the read data, whose old term
# (_01313_) is 0 whenever the STATUS read select (_01332_) is set
eco_connect spare_23_a21o_2 A1 u_regs.stall_seen
eco_connect spare_23_a21o_2 A2 _01332_
eco_connect spare_23_a21o_2 B1 _01313_
eco_connect spare_23_a21o_2 X eco_rdata3_d
eco_connect u_regs.access_rdata\[3\]\$_DFF_PP0_ D eco_rdata3_d

# Revision 0x02: bits 0 and 1 swap their tie cells
eco_swap_drivers u_regs.u_revision.g_bit\[0\].u_high L_HI u_regs.u_revision.g_bit\[0\].u_low L_LO
eco_swap_drivers u_regs.u_revision.g_bit\[1\].u_high L_HI u_regs.u_revision.g_bit\[1\].u_low L_LO
