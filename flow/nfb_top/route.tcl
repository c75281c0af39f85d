# Top level routing

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$stage eq "grt"} {
  # Put a diode beside each partition input and each gate that a partition
  # drives, because the partition's abstract states no antenna areas and the
  # router cannot see what its pins collect
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set rows_below [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set places [list [list [$pin xMin] [expr {[[$inst getBBox] yMin] - $rows_below}]]]
      } else {
        set places {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend places [[$sink getInst] getLocation]
          }
        }
      }
      # Lift the hold on the repeaters' stubs while the diode joins them
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach place $places {
        set cell [odb::dbInst_create $block $diode antenna_[incr diodes]]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
      }
      $net setDoNotTouch $held
    }
  }
  global_connect
  puts "route: $diodes diodes at the partitions' pins and loads"

  # Repair the fanout and loads that the diodes add
  estimate_parasitics -placement
  repair_design
  detailed_placement
  dict set stage_figures partition_diodes $diodes

  # Give Metal2 and Metal3 room for pin access, which crowds them most
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route -congestion_report_file $reports/congestion.rpt
  # Without -allow_congestion the global router stops on any overflow
  dict set stage_figures overflow 0

  # Repair antennas with diodes, then route what they touched
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  keep_revision_pairs $revision_ties
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental
  check_antennas -report_file $reports/antennas.rpt

  # Repair setup at the global routes. Hold waits for the extracted wires:
  # the estimate here takes the clock nets, which keep wider spacing, at up
  # to 43% more capacitance than extraction, and put the BICM edge skids'
  # clock 0.29 ns late at fast in one build.
  estimate_parasitics -global_routing
  repair_timing -setup {*}$global_route_setup_options
  pull_logic_into_strip
  detailed_placement
  keep_revision_pairs $revision_ties
  check_placement -verbose
}

if {$stage eq "drt"} {
  lassign [split $signal_layers -] lowest highest
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
  check_antennas -report_file $reports/antennas.rpt
}
