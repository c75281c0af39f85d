# Slice placement

# Keep each SRAM output on a bare wire to its capture register
hold_macro_captures

# Place once, then chain the scan flops by where they landed
global_placement -timing_driven -density $place_density
set chain_file [open $reports/scan_chains.txt w]
scan_stitch [scan_cells] $scan_chains 0 {scan_in[%d]} {scan_out[%d]} sg13g2_buf_2 $chain_file
close $chain_file

# Buffer every port, so that no pin meets logic directly
buffer_ports -inputs -outputs

# Keep each port's net to its buffer alone. Repair otherwise rebuffered the
# reset pin's net in 1.7 and left the synchronizer's first flop on the pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  $net setDoNotTouch 1
}

# Place again with the chains and port buffers, and pull each SRAM's capture
# registers, each port's register and the memory test's address and pattern
# registers to their pins
global_placement -timing_driven -incremental -density $place_density
place_macro_captures $sram_halo
place_port_registers $loose_ports
place_bist_drivers

# Repair limits and timing, then legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Spread the spare groups
lassign [place_spares $spare_cells $spare_pitch $spare_reach [spare_sites [lindex $macros 0] $spare_regions] $reports/spares.txt] \
  spare_groups spare_count spare_area
dict set stage_figures spare_groups $spare_groups
dict set stage_figures spare_cells $spare_count
dict set stage_figures spare_area_um2 [format %.0f $spare_area]
detailed_placement
check_placement -verbose
