# Slice partition, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Bypass the reset synchronizers in test; scan_en stays timed, so that both
# shift and capture cycles are checked at the shift clock
set_case_analysis 1 [get_ports scan_mode]

# Functional ports at the budgets of the functional grade
if {![info exists ::clk_period]} {
  source constraints/grade_150.sdc
}
source constraints/nfb_slice_ports.sdc

# Scan pins at half the shift cycle
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min $budget_min [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# With the synchronizers bypassed the reset reaches every register straight
# from its pin. It is released only between shift sequences, so it is bounded
# to a quarter of the shift cycle and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
