# Top level, scan shift mode

# Shift clock and the register-port clock, both 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift through the chains with the clock gates open and the reset
# synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Ports, with the functional budgets
source constraints/nfb_top_ports.sdc

# The tester's share is 40% of the shift period at each end of a chain. Chains
# 0 to 19 shift on clk, chain 20 on reg_clk.
set clock_scan_in {}
set clock_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clock_scan_in "scan_in\[$chain\]"
  lappend clock_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 16.0 [get_ports $clock_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $clock_scan_in]
set_output_delay {*}$outside -max 16.0 [get_ports $clock_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $clock_scan_out]
set_input_delay {*}$register_side -max 16.0 [get_ports {scan_in[20]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_side -max 16.0 [get_ports {scan_out[20]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[20]}]

# With the synchronizers bypassed the resets reach the registers straight from
# their pins. They are released only between shift sequences, so they are
# bounded to a quarter of the shift cycle and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Each partition takes its own quarter cycle from its reset pin, and the top
# brings rst_n to those pins within another.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]

# The crossings keep their functional bound of one clk period of the grade
# and have no hold check, as the handshake holds the data across them.
if {![info exists ::clk_period]} {
  source constraints/grade_150.sdc
}
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
