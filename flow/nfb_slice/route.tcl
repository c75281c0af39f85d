# Slice routing

if {$stage eq "grt"} {
  # Give Metal2 and Metal3 room for pin access, which crowds them most
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_report_file $reports/congestion.rpt
  # Without -allow_congestion the global router stops on any overflow
  dict set stage_figures overflow 0

  # Repair antennas with diodes, then route what they touched
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental
  check_antennas -report_file $reports/antennas.rpt

  # Hold at the global routes
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}

if {$stage eq "drt"} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
  check_antennas -report_file $reports/antennas.rpt
}
