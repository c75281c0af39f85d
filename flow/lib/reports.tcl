# Stage reports

# Wires for timing: estimated until the detailed routes exist
proc stage_parasitics {stage} {
  switch $stage {
    floorplan { return 0 }
    place - cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    default {
      extract_for_timing $::build/$stage.spef
      read_block_constraints
    }
  }
  return 1
}

# Cells and macros over the core, fill aside
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $area $core_area]
}

# Macros outside the die or over another macro
proc illegal_macro_count {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend boxes [$inst getBBox]
  }
  set count 0
  foreach box $boxes {
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr count
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr count
      }
    }
  }
  return $count
}

# Supply pins of cells and macros that no net reaches
proc unconnected_supply_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Signal nets with two or more pins and no routed wire
proc unrouted_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Endpoints that no constraint reaches, one indented line each in the report.
# An input port shows there only when it drives nothing, which the structure
# check judges, so it is not counted, nor is a pin that a maximum delay times.
proc unconstrained_endpoint_count {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set count 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue

    # A hardened block's pin has no check of its own, but a maximum delay to
    # it gives it a slack, so it is timed
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} continue
    }
    incr count
  }
  close $in
  return $count
}

proc report_stage {stage} {
  set dir $::reports
  set slow [lindex $::corners 0]
  set fast [lindex $::corners end]
  set figures {}

  lassign [utilization] area core_area
  dict set figures cell_area_um2 [format %.0f $area]
  dict set figures utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]
  dict set figures instances [llength [[ord::get_db_block] getInsts]]
  report_design_area > $dir/area.rpt

  if {[stage_parasitics $stage]} {
    # Slack at the slow corner, hold at both
    dict set figures setup_wns_ns [format %.3f [worst_slack -max -corner $slow]]
    dict set figures setup_tns_ns [format %.3f [total_negative_slack -max -corner $slow]]
    dict set figures hold_wns_ns [format %.3f [worst_slack -min]]
    dict set figures hold_tns_ns [format %.3f [total_negative_slack -min]]

    # Worst paths: overall, from the macros, and at the ports
    set fields {slew capacitance fanout}
    report_checks -path_delay max -corner $slow -group_path_count 20 -sort_by_slack -fields $fields -digits 3 > $dir/setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields $fields -digits 3 > $dir/hold.rpt
    set macros [macro_instances]
    if {[llength $macros]} {
      report_checks -path_delay max -corner $slow -from [get_cells $macros] -group_path_count 10 -fields $fields -digits 3 > $dir/macro_read.rpt
      report_checks -path_delay max -corner $slow -to [get_cells $macros] -group_path_count 5 -fields $fields -digits 3 > $dir/macro_write.rpt
    }
    report_checks -path_delay max -corner $slow -from [all_inputs] -group_path_count 10 -sort_by_slack -fields $fields -digits 3 > $dir/inputs.rpt
    report_checks -path_delay max -corner $slow -to [all_outputs] -group_path_count 10 -sort_by_slack -fields $fields -digits 3 > $dir/outputs.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]
    dict set figures unconstrained_endpoints [unconstrained_endpoint_count $dir/unconstrained.rpt]
  }

  # Legality of macros and supplies, and routing completeness once routed
  dict set figures illegal_macros [illegal_macro_count]
  dict set figures unconnected_supply_pins [unconnected_supply_count]
  if {$stage in {drt finish}} {
    dict set figures unrouted_nets [unrouted_net_count]
  }
  if {$::clock_tree_built} {
    report_clock_latency > $dir/clock_latency.rpt
    report_clock_skew > $dir/clock_skew.rpt
  }

  set figures [dict merge $figures $::stage_figures]

  # One line a figure, for the run table
  set out [open $::build/$stage.summary w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
  puts "stage $stage: $figures"
}
