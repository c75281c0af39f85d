# Synthesis script

# Read the slow corner, macros last
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register banks that share an enable load through a clock gate. The
# constraints then take the reset pin as timed to the clock, so that the
# registers behind the synchronized reset count as timed.
set_clock_gating -cells sg13g2_lgcp_1 -max_bits 8
set ::synthesis_reset_timed 1

# Read the RTL and the mode's constraints
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the clock tree
# takes nothing from the port paths
set_clock_latency 0 [all_clocks]

# Build and report
synthesize
report_results > $::env(OUT_DIR)/results.rpt
report_cell_usage > $::env(OUT_DIR)/cells.rpt
report_estimate > $::env(OUT_DIR)/estimate.rpt
report_checks -path_count 20 > $::env(OUT_DIR)/paths.rpt
write_register_record $::env(OUT_DIR)/registers.tsv
write_netlist $::env(OUT_DIR)/$::env(TOP).v
