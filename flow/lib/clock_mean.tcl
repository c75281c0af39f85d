# Mean clock arrival of a block's registers at one corner

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
source flow/lib/kit.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl

# Time the routed layout alone at this corner, as its timing view was written
read_db $build/$::env(SOURCE).odb
load_corners [list $corner] $macros
set_kit_rc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report the mean over the registers of the main clock, from its pin
set mean [mean_clock_arrival clk]
if {$mean <= 0.0} {
  error "clock_mean: no clock arrival found at $corner"
}
set slew [get_property [get_ports clk] slew_max]
set registers [dict size [lindex [dict values [::clock_arrival::sinks clk]] 0]]
set out [open $::env(OUT) w]
puts $out [format "mean_clock_arrival %s %.5f %.5f %d" $corner $mean $slew $registers]
close $out
puts [format "clock_mean: mean arrival of clk at %d registers %.4f ns at %s, at a transition of %.4f ns on the pin" $registers $mean $corner $slew]
