# Top level, functional mode

# Main clock, 150 MHz unless a grade's file has set the period, and the
# register-port clock, 25 MHz. Every bound that stands for one clk period
# follows ::clk_period.
if {![info exists ::clk_period]} {
  source constraints/grade_150.sdc
}
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the test controls in functional mode. The flow lifts the scan_en case
# so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports
source constraints/nfb_top_ports.sdc

# The tester's share is 40% of each chain's clock period in both modes. Here it
# keeps the last flop of each chain near its pin, so that shift timing does not
# depend on the functional placement. Chains 0 to 19 shift on clk, chain 20 on
# reg_clk.
set tester_share [expr {0.4 * $::clk_period}]
set clock_scan_in {}
set clock_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clock_scan_in "scan_in\[$chain\]"
  lappend clock_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $tester_share [get_ports $clock_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $clock_scan_in]
set_output_delay {*}$outside -max $tester_share [get_ports $clock_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $clock_scan_out]
set_input_delay {*}$register_side -max 16.0 [get_ports {scan_in[20]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_side -max 16.0 [get_ports {scan_out[20]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[20]}]

# The scan enable and test mode come from the tester like the scan data. They
# take the same share on clk, so that the flow, which lifts the scan enable's
# case for hold repair, leaves no scan flop's enable pin unconstrained.
set_input_delay {*}$outside -max $tester_share [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]

# Both resets are asserted asynchronously and released through synchronizers,
# so their pins are bounded to one clk period and have no hold check. Each
# partition bounds its own reset pin to its synchronizer to 2 ns, so the top
# brings rst_n to the partitions' pins within the rest of the cycle.
if {[info exists ::synthesis_reset_timed] && $::synthesis_reset_timed} {
  # Synthesis alone: the resets count as timed to their clocks, so that the
  # registers behind the synchronized resets are timed and their enables may
  # become clock gates; the bounds below stand for layout and sign-off
  set_input_delay 0.0 -clock clk [get_ports rst_n]
  set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
} else {
  set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
  set_max_delay [expr {$::clk_period - 2.0}] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]
}

# The request and done levels cross through two-flop synchronizers, and the
# access and read data are held by the handshake until the other side has seen
# them, so every crossing is bounded to one clk period and has no hold check.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SRAM BIST enables, a pin that only the macros have
set sram_bist_enables [get_pins */A_BIST_EN]

# A_BIST_EN has no check in the SRAM's Liberty, but it selects the macro's
# port, so a change must settle before the macro's next clock edge, which
# leads the registers' by the SRAM clock lead. The flow sets that lead at the
# tree to 1.9 ns (1.8 ns in the derivative), and routing has left it at up to
# 2.1 ns, so the pin is bounded to one clk period less 2.5 ns. It is named by
# -through because -to warns that a pin without a check is no endpoint.
set_max_delay [expr {$::clk_period - 2.5}] -ignore_clock_latency -through $sram_bist_enables
