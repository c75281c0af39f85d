# Top level ports

# Every neighbour drives the top from a register through a mid-size buffer,
# clocks included, and every output sees one register input of a neighbour and
# about 40 um of wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# BICM streams, 3.4 ns outside
set bicm_inputs [get_ports {bicm_valid[*] bicm_cell[*] bicm_l1_valid bicm_l1_cell[*]}]
set_input_delay {*}$outside -max 3.4 $bicm_inputs
set_input_delay {*}$outside -min 0.0 $bicm_inputs

# The BICM neighbour takes the ready flags into the register that launches its
# cells, so they get the cells' 3.4 ns outside share.
set bicm_outputs [get_ports {bicm_ready[*] bicm_l1_ready}]
set_output_delay {*}$outside -max 3.4 $bicm_outputs
set_output_delay {*}$outside -min 0.0 $bicm_outputs

# Carriers to the IFFT neighbour, 2.7 ns outside
set ifft_outputs [get_ports {ifft_valid ifft_iq[*] ifft_first ifft_preamble}]
set_output_delay {*}$outside -max 2.7 $ifft_outputs
set_output_delay {*}$outside -min 0.0 $ifft_outputs

# The IFFT neighbour drives ready from its load-window register, with the
# carriers' 2.7 ns share.
set_input_delay {*}$outside -max 2.7 [get_ports ifft_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ifft_ready]

# Register port, 18 ns outside on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 18.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 18.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs
