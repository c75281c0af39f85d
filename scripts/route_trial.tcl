# Routing trial of a placed top

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set layout $::env(BLOCK)
set design [setting DESIGN $layout]
set build $::env(BUILD_DIR)
set trial [setting TRIAL_DIR $build/route_trial]
set direct [setting TRIAL_DIRECT ""]
set detailed [setting TRIAL_DETAILED 1]
file mkdir $trial
source flow/lib/kit.tcl
source flow/$layout/setup.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Take out a partition's waypoints, so that its nets run straight to the
# strip as the router likes, over the partitions below it
if {$direct ne ""} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match partition_waypoint_${direct}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} { error "trial: $direct has no waypoints" }
  remove_buffers {*}$names
  puts "trial: [llength $names] waypoints of $direct removed"
}

# Route as the flow's global route stage does, and detailed route all of it
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $trial/congestion.rpt
write_db $trial/grt.odb
if {$detailed} {
  lassign [split $signal_layers -] lowest highest
  detailed_route -output_drc $trial/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
  puts "trial: [detailed_route_num_drvs] violations after detailed routing"
  write_db $trial/drt.odb
}
puts "trial: done"
