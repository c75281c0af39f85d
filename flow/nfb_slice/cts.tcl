# Slice clock tree

# Take both clock pins of every SRAM off the register tree
set block [ord::get_db_block]
set sram_clock_pins {}
foreach name [macro_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Build the register tree with its skew bounded, so that the port registers
# stay near the mean arrival
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_tree_buffers {*}$cts_options
set_propagated_clock [all_clocks]
release_sram_lead

# Feed the SRAMs by a branch of their own from the clock pin, so that they
# are clocked ahead of their capture registers
set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
set sram_clock [odb::dbNet_create $block sram_clock]
[$root findITerm A] connect [port_net clk]
[$root findITerm X] connect $sram_clock
foreach iterm $sram_clock_pins {
  $iterm connect $sram_clock
}
set clock_pin [[[port_net clk] getBTerms] getBBox]
$root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + 2 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8

# Set the lead of the SRAM branch over the capture registers at the slow
# corner: buffers ahead of the register tree delay all registers alike
set ::clock_tree_built 1
estimate_parasitics -placement
proc sram_clock_lead {{pin A_CLK}} {
  set sram [lmap name [macro_instances] {clock_arrival [get_pins $name/$pin] slow}]
  set capture [lmap {iterm register} [macro_captures] {
    clock_arrival [get_pins [$register getName]/CLK] slow
  }]
  expr {[tcl::mathop::+ {*}$capture] / [llength $capture] - [tcl::mathop::+ {*}$sram] / [llength $sram]}
}
set lead [sram_clock_lead]
set delays 0
set dbu [$block getDbUnitsPerMicron]
while {$lead < $sram_clock_lead - 0.05 && $delays < 8} {
  set tree_roots {}
  foreach iterm [[port_net clk] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_clock_root"} {
      lappend tree_roots $iterm
    }
  }
  insert_buffer_before $clock_delay_buffer $tree_roots clock_delay_$delays \
    [expr {double([$clock_pin xMin]) / $dbu}] [expr {12.0 + 4 * $delays}]
  estimate_parasitics -placement
  set lead [sram_clock_lead]
  incr delays
}
dict set stage_figures sram_clock_lead_ns [format %.3f $lead]
dict set stage_figures sram_bist_clock_lead_ns [format %.3f [sram_clock_lead A_BIST_CLK]]
puts "cts: SRAM clock lead $lead ns after $delays delay buffers"

# Spread of the port registers' arrivals about the mean, which the port
# budgets count from
set data_inputs [get_ports {bicm_* req_* cfg_*} -filter "direction == input"]
set port_register_clocks {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_name $pin] eq "CLK"} {
    lappend port_register_clocks $pin
  } elseif {[get_name $pin] eq "D"} {
    lappend port_register_clocks [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
}
set mean [mean_clock_arrival clk slow]
set spread 0.0
foreach pin $port_register_clocks {
  set spread [expr {max($spread, abs([clock_arrival $pin slow] - $mean))}]
}
dict set stage_figures port_register_spread_ns [format %.3f $spread]

# Time the tree as built, then repair setup and hold
read_block_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
