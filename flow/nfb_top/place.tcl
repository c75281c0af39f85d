# Top level placement

# Keep each SRAM output on a bare wire to its capture register. The
# partitions' outputs cross the strip and stay open to repeaters.
set sram_captures {}
foreach {iterm register} [macro_captures] {
  if {[[[$iterm getInst] getMaster] getName] ne $sram_master} continue
  [$iterm getNet] setDoNotTouch 1
  lappend sram_captures $iterm $register
}
puts "place: [expr {[llength $sram_captures] / 2}] SRAM outputs go straight to their capture registers"

# Place the logic in the strip while the channels are blocked
global_placement -timing_driven -density $place_density
detailed_placement

# Chain the scan flops where they landed: the clk flops in four chains, west
# to east, and the reg_clk flops in one
set register_side [lmap cell [all_registers -clock reg_clk -cells] { [sta::sta_to_db_inst $cell] getName }]
set clock_cells {}
set register_cells {}
foreach inst [scan_cells] {
  if {[$inst getName] in $register_side} {
    lappend register_cells $inst
  } else {
    lappend clock_cells $inst
  }
}
set chain_file [open $reports/scan_chains.txt w]
scan_stitch $clock_cells {*}$scan_clock_chains {scan_in[%d]} {scan_out[%d]} sg13g2_buf_2 $chain_file
scan_stitch $register_cells {*}$scan_register_chains {scan_in[%d]} {scan_out[%d]} sg13g2_buf_2 $chain_file
close $chain_file

# Buffer every port, so that no pin meets logic directly
buffer_ports -inputs -outputs

# Place again with the chains, and pull each SRAM's capture registers to its
# pins, just outside its halo, for the legalizer to settle
global_placement -timing_driven -incremental -density $place_density
set gap [ord::microns_to_dbu $sram_halo]
foreach {iterm register} $sram_captures {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
  $register setLocation $x [expr {[[[$iterm getInst] getBBox] yMax] + $gap}]
}
detailed_placement

# Open the channels to repeaters
set block [ord::get_db_block]
set strip_top [ord::microns_to_dbu $strip_height]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box yMin] < $strip_top} continue
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  odb::dbBlockage_destroy $blockage
  create_blockage -region $region -soft
}

# Repair limits and timing, then legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup

pull_logic_into_strip
detailed_placement
check_placement -verbose
