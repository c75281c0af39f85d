# Slice partition, functional mode

# Main clock, 150 MHz unless a grade's file has set the period. Every bound
# that stands for one clk period follows ::clk_period.
if {![info exists ::clk_period]} {
  source constraints/grade_150.sdc
}
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the test controls in functional mode. The flow lifts the scan_en case
# so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Functional ports
source constraints/nfb_slice_ports.sdc

# Scan pins at the functional budget, where the chains end on ports
set_input_delay {*}$outside -max $budget_max [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min $budget_min [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $budget_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The reset is asserted asynchronously and released through the partition's
# own synchronizer, so its pin is bounded to reach that synchronizer within
# 2 ns of the cycle and has no hold check. The top brings it to the pin in the
# rest of the cycle.
if {[info exists ::synthesis_reset_timed] && $::synthesis_reset_timed} {
  # Synthesis alone: the reset counts as timed to the clock, so that the
  # registers behind the synchronized reset are timed and their enables may
  # become clock gates; the bound below stands for layout and sign-off
  set_input_delay 0.0 -clock clk [get_ports rst_n]
} else {
  set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# SRAM BIST enables, a pin that only the macros have
set sram_bist_enables [get_pins */A_BIST_EN]

# A_BIST_EN has no check in the SRAM's Liberty, but it selects the macro's
# port, so a change must settle before the macro's next clock edge, which
# leads the registers' by the SRAM clock lead of at most 1.8 ns. It is
# bounded to one clk period less that lead, and named by -through because
# -to warns that a pin without a check is no endpoint.
set_max_delay [expr {$::clk_period - 1.8}] -ignore_clock_latency -through $sram_bist_enables
