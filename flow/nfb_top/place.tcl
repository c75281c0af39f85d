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

# Chain the scan flops where they landed: four chains on clk, west to east,
# and one on reg_clk. Each chain runs up the west half of its slab and back
# down the east half, so it starts and ends near the south edge's scan pins.
set block [ord::get_db_block]
set register_side [lmap cell [all_registers -clock reg_clk -cells] { [sta::sta_to_db_inst $cell] getName }]
set main_cells {}
set register_cells {}
foreach inst [scan_cells] {
  if {[$inst getName] in $register_side} {
    lappend register_cells $inst
  } else {
    lappend main_cells $inst
  }
}
set main_cells [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $main_cells]
set chains {}
for {set slab 0} {$slab < 4} {incr slab} {
  set first [expr {$slab * [llength $main_cells] / 4}]
  set last [expr {($slab + 1) * [llength $main_cells] / 4 - 1}]
  lappend chains [expr {16 + $slab}] [lrange $main_cells $first $last]
}
lappend chains 20 [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $register_cells]

set band [expr {20 * [$block getDbUnitsPerMicron]}]
set chain_file [open $reports/scan_chains.txt w]
foreach {chain cells} $chains {
  set half [expr {[llength $cells] / 2}]
  set order [concat [serpentine [lrange $cells 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $cells $half end] $band 0]]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [pin_net $inst Q]
    puts $chain_file "$chain [$inst getName]"
  }

  # Drive the scan output from the chain's last flop in place of its tie
  set port [port_net "scan_out\[$chain\]"]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {![drives_anything $driver]} { odb::dbInst_destroy $driver }
  }
  set tail [lindex $order end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port
  $buffer setLocation [inst_x $tail] [inst_y $tail]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain of [llength $order] flops"
}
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
