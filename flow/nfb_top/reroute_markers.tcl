# Top ECO: route the router's markers again

# Not part of the build. Appended to flow/nfb_top/eco.tcl at commit 6289023,
# it was run on the derivative at the drt stage: the two crossing nets of its
# one TopMetal1 marker lost their wires and were globally and then detailed
# routed again, up to six times. The marker moved between (1947.1, 1333.1)
# and (1951.7, 1329.7) um and stayed, so the layout that routes clean came
# from the placement instead (runs/release-1.8).
set drc_report $reports/drc_eco.rpt
set further_routes 0
while {[detailed_route_num_drvs] > 0 && $further_routes < 6} {
  set marker_nets {}
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    foreach source [regexp -all -inline {net:\S+} $line] {
      dict set marker_nets [string range $source 4 end] 1
    }
  }
  close $report

  # Take the wires off and touch each net's driver, so that the incremental
  # global route makes its route again
  global_route -start_incremental
  foreach name [dict keys $marker_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set held [$inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $driver disconnect
      $driver connect $net
      $inst setDoNotTouch $held
      $net setDoNotTouch $net_held
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $marker_nets] nets of the router's markers routed again: [join [dict keys $marker_nets] {, }]"

  incr further_routes
  set drc_report $reports/drc_further_$further_routes.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
  dict set stage_figures further_routes $further_routes
}
