# Top level power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps in the strip, TopMetal2 straps over the whole L
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0

# Put one more strap pair in the middle of every upright channel, because the
# strip's straps miss most of the channels' short rails
set channel_pitch [expr {$partition_width + $channel}]
set channel_offset [expr {$partition_width + $channel / 2.0 - 2.2 - 1.0}]
if {[info exists channel_strap_shift]} {
  set channel_offset [expr {$channel_offset + $channel_strap_shift}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch $channel_pitch -offset $channel_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, up to the strip's TopMetal1
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: only vias from the TopMetal2 straps onto their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Place the pins that the floorplan constrained, clear of the grid's vias
place_pins {*}$pin_arguments
