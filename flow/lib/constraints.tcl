# Constraints of a stage

# Read the block's mode for the flow, then free the ports that the flow leaves
# open, so that the paths they enable get hold repair. Such a port (the scan
# enable) switches only at the shift clock, so its own paths keep no setup
# check at the functional clock.
proc read_block_constraints {} {
  read_sdc $::sdc
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
    set_false_path -setup -from [get_ports $port]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    # Before the tree, time the SRAMs with the lead that the tree will give
    # them. Without it, setup repair at placement pulled the SRAMs' capture
    # registers away from their pins at 6.667 ns.
    set srams [sram_clock_pins]
    if {[llength $srams]} {
      set_clock_latency [expr {-$::sram_clock_lead}] $srams
    }
  }
}

# Both clock pins of every SRAM: A_BIST_CLK shares the net of A_CLK, and the
# macro takes one or the other as A_BIST_EN selects
proc sram_clock_pins {} {
  get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK || name == A_BIST_CLK"
}

# Once the tree is built, its own arrivals replace the planned lead, which
# propagated clocks would otherwise still add at the SRAMs' pins
proc release_sram_lead {} {
  set srams [sram_clock_pins]
  if {[llength $srams]} {
    unset_clock_latency $srams
  }
}
