# Slice partition ports

# Drivers and loads of the top's repeaters
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# The partition keeps 1.5 ns of the 7.692 ns cycle at its pins, from pin to
# port register or from port register to pin. The top's launching register,
# clock-to-output and up to 2.5 mm of repeated wire to the pin take the other
# 6.192 ns, and likewise from the pin to the top's capturing register. Both
# count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_in 6.192
set budget_out 6.192

# BICM cells
set_input_delay {*}$outside -max $budget_in [get_ports {bicm_valid bicm_cell[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bicm_valid bicm_cell[*]}]
set_output_delay {*}$outside -max $budget_out [get_ports bicm_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bicm_ready]

# Requests and cells
set_input_delay {*}$outside -max $budget_in [get_ports {req_lanes[*] req_first}]
set_input_delay {*}$outside -min 0.0 [get_ports {req_lanes[*] req_first}]
set_output_delay {*}$outside -max $budget_out [get_ports {slice_ready cell_valid[*] cell_iq[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {slice_ready cell_valid[*] cell_iq[*]}]

# Configuration bus
set_input_delay {*}$outside -max $budget_in [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget_out [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# Scan chains and enable
set_input_delay {*}$outside -max $budget_in [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $budget_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

