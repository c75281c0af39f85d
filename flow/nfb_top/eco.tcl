# Top level timing ECO on the detailed routes

extract_for_timing $build/$stage.spef
read_block_constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
dict set stage_figures eco_setup_before_ns [format %.3f $setup_before]
dict set stage_figures eco_hold_before_ns [format %.3f $hold_before]

# Check the partitions' earliest inputs again on the extracted wires, since
# the tree stage delayed the short ones against estimated wires and clock
# arrivals. An input short of the partition's minimum budget gets one more
# delay cell ahead of its chain, where its setup slack leaves room for it.
set budget_file [open constraints/nfb_slice_ports.sdc]
regexp {set budget_min ([0-9.]+)} [read $budget_file] -> budget_min
close $budget_file
set routed_early_margin 0.02
set routed_late_room 0.5
set short {}
set least ""
dict for {name arrival} [partition_input_arrivals $partition_master] {
  lassign $arrival early head repeater
  if {$least eq "" || $early < $least} { set least $early }
  if {$early >= $budget_min + $routed_early_margin} continue
  if {[get_property [get_pins $name] slack_max] < $routed_late_room} {
    puts [format "eco: %s arrives %.3f ns after the mean, left short for its setup slack" $name $early]
    continue
  }
  puts [format "eco: %s arrives %.3f ns after the mean" $name $early]
  dict set short $name [list $head $repeater]
}
dict set stage_figures eco_early_input_min_ns [format %.3f $least]
dict set stage_figures eco_early_delay_cells [dict size $short]

# Find the ends under the hold that flat timing asks, on the wires that
# sign-off reads. An input port's margin takes the difference between the
# top's mean clock arrival and the mean of all registers at fast, each
# partition's counted from its clock pin and its own mean from the pin.
set registers [dict get [::clock_arrival::sinks clk] fast]
set top_mean [::clock_arrival::mean $registers]
set weighted [expr {[dict size $registers] * $top_mean}]
set count [dict size $registers]
foreach partition $budget_partitions {
  set in [open $build/budget/${partition}_fast.mean]
  lassign [read $in] - - partition_mean - partition_registers
  close $in
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set at [clock_arrival [get_pins [$inst getName]/clk] fast]
    set weighted [expr {$weighted + $partition_registers * ($at + $partition_mean)}]
    incr count $partition_registers
  }
}
set flat_mean [expr {$weighted / $count}]
set flat_port_hold_margin [expr {$flat_hold_margin + max(0.0, $top_mean - $flat_mean) + $flat_port_hold_extra}]
puts [format "eco: mean clock arrival at fast %.3f ns at the top's registers, %.3f ns at all %d; input ports keep %.3f ns of hold" \
  $top_mean $flat_mean $count $flat_port_hold_margin]
dict set stage_figures eco_port_hold_margin_ns [format %.3f $flat_port_hold_margin]
set short_ends [short_hold_ends $flat_hold_margin $flat_port_hold_margin]
dict set stage_figures eco_hold_short [dict size $short_ends]

# Find the hold cells on paths short of setup whose ends keep hold to spare.
# The global routes' estimate took the clock of the BICM edge skids late, and
# the repair there padded their inputs with a dlygate4sd3_1 each that left
# 0.5 ns of hold and 0.1 ns of setup on the extracted wires.
set trim_setup 0.8
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set trim_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set step [lsearch -exact $delay_steps [[$inst getMaster] getName]]
  if {$step < 0 || $step == [llength $delay_steps] - 1} continue
  set ends [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only]
  set setup [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack_max }]]
  set hold [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack_min }]]
  if {$setup < $trim_setup && $hold > $flat_port_hold_margin} {
    lappend trim_cells $inst
  }
}
dict set stage_figures eco_hold_cells_trimmed [llength $trim_cells]

# Hold margin that an end asks, by where its worst hold path starts
proc end_hold_short {end} {
  set path [find_timing_paths -path_delay min -to $end -group_path_count 1]
  set margin $::flat_hold_margin
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    set margin $::flat_port_hold_margin
  }
  if {[llength [get_pins -quiet [get_full_name $end]]] &&
      [get_property [get_cells -of_objects $end] ref_name] in $::budget_partitions} {
    set margin 0.0
  }
  expr {[get_property $path slack] < $margin}
}

# Repair what the extracted wires miss, then route the changed nets again
if {$setup_before < 0 || $hold_before < 0 || [dict size $short_ends] || [llength $trim_cells] || [dict size $short]} {
  lassign [split $signal_layers -] lowest highest
  global_route -start_incremental
  set serial 0
  dict for {name chain} $short {
    lassign $chain head repeater
    lassign [$repeater getLocation] x y
    $head setDoNotTouch 0
    set cell [insert_buffer_before sg13g2_dlygate4sd1_1 [list [$head findITerm A]] eco_early_delay_[incr serial] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $head setDoNotTouch 1
    $cell setDoNotTouch 1
  }
  global_connect
  # Repair setup only if it misses. A repair of both padded every end under
  # the margin in one top build (326 hold buffers).
  if {$setup_before < 0} {
    repair_timing -setup
    set short_ends [short_hold_ends $flat_hold_margin $flat_port_hold_margin]
  }
  repair_short_hold $short_ends

  # Give each such cell the smallest delay that keeps its ends' margins
  foreach inst $trim_cells {
    set ends [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only]
    set kept [[$inst getMaster] getName]
    foreach master [lrange $delay_steps [expr {[lsearch -exact $delay_steps $kept] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[llength [lsearch -all -exact [lmap end $ends { end_hold_short $end }] 1]]} {
        $inst swapMaster [[ord::get_db] findMaster $kept]
        break
      }
      set kept $master
    }
    puts "eco: [$inst getName] now $kept"
  }
  pull_logic_into_strip
  detailed_placement
  keep_revision_pairs $revision_ties
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
}
