# Top level timing ECO on the detailed routes

extract_for_timing $build/$stage.spef
read_block_constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
dict set stage_figures eco_setup_before_ns [format %.3f $setup_before]
dict set stage_figures eco_hold_before_ns [format %.3f $hold_before]

# Find the ends under the hold that flat timing asks, on the wires that
# sign-off reads
set short_ends [short_hold_ends $flat_hold_margin $flat_port_hold_margin]
dict set stage_figures eco_hold_short [dict size $short_ends]

# Repair what the extracted wires miss, then route the changed nets again
if {$setup_before < 0 || $hold_before < 0 || [dict size $short_ends]} {
  lassign [split $signal_layers -] lowest highest
  global_route -start_incremental
  # Repair setup only if it misses. A repair of both padded every end under
  # the margin in one top build (326 hold buffers).
  if {$setup_before < 0} {
    repair_timing -setup
    set short_ends [short_hold_ends $flat_hold_margin $flat_port_hold_margin]
  }
  repair_short_hold $short_ends

  pull_logic_into_strip
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
}
