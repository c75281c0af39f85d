# Slice timing ECO on the detailed routes

extract_for_timing $build/$stage.spef
read_block_constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
dict set stage_figures eco_setup_before_ns [format %.3f $setup_before]
dict set stage_figures eco_hold_before_ns [format %.3f $hold_before]

# Repair what the extracted wires miss, then route the changed nets again
if {$setup_before < 0 || $hold_before < 0} {
  global_route -start_incremental
  # Repair only what misses. With hold met, its repair would pad every end
  # under the flow's margin again: 326 hold buffers in one top build.
  if {$setup_before < 0} {
    repair_timing -setup
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
}
