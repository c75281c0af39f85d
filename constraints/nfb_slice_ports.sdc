# Slice partition ports

# Drivers and loads: the top's repeater next to each pin, and its first
# repeater with 50 um of wire on each output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# The partition keeps 1.5 ns of the cycle at its pins, from pin to port
# register or from port register to pin. The top's launching register, its
# clock-to-output and up to 2.5 mm of repeated wire to the pin take the rest
# of the clk period (5.167 ns at 150 MHz), and likewise from the pin to the
# top's capturing register. Both count from the mean clock arrival at the
# partition's registers. The top's shortest path to an input is a register
# and a repeated wire, 0.3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_inside 1.5
set budget_max [expr {$::clk_period - $budget_inside}]
set budget_min 0.3

# BICM cells
set_input_delay {*}$outside -max $budget_max [get_ports {bicm_valid bicm_cell[*]}]
set_input_delay {*}$outside -min $budget_min [get_ports {bicm_valid bicm_cell[*]}]
set_output_delay {*}$outside -max $budget_max [get_ports bicm_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bicm_ready]

# Requests and cells
set_input_delay {*}$outside -max $budget_max [get_ports {req_lanes[*] req_first}]
set_input_delay {*}$outside -min $budget_min [get_ports {req_lanes[*] req_first}]
set_output_delay {*}$outside -max $budget_max [get_ports {slice_ready cell_valid[*] cell_iq[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {slice_ready cell_valid[*] cell_iq[*]}]

# Configuration bus
set_input_delay {*}$outside -max $budget_max [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min $budget_min [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget_max [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]
