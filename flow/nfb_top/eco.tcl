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

# Repair what the extracted wires miss, then route the changed nets again
if {$setup_before < 0 || $hold_before < 0 || [dict size $short]} {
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
  # Repair only what misses. With hold met, its repair would pad every end
  # under the flow's margin again: 326 hold buffers in one top build.
  if {$setup_before < 0} {
    repair_timing -setup
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  pull_logic_into_strip
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_eco.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  dict set stage_figures router_violations [detailed_route_num_drvs]
}
