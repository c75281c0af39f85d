# Constraints of a stage

# Read the block's mode for the flow, then free the ports that the flow leaves
# open so that their paths are repaired too
proc read_block_constraints {} {
  read_sdc $::sdc
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
