# Stage by stage trace of the worst path to partition pins

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set layout $::env(BLOCK)
set design [setting DESIGN $layout]
set build $::env(BUILD_DIR)
set stage [setting STAGE finish]
set corner [setting CORNER slow]
set pins $::env(PINS)
set out [setting OUT $build/trace_path_$stage.txt]
set budget_dir [setting BUDGET_VIEWS ""]
source flow/lib/kit.tcl
source flow/lib/constraints.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl

# Time the stage at one corner on the flow's extraction, with the partition's
# own views or its budget views
if {$budget_dir ne ""} {
  foreach partition [lsearch -all -inline -not -glob $macros RM_IHPSG13_*] {
    dict set ::budget_view_dirs $partition $budget_dir
  }
}
read_db $build/$stage.odb
load_corners $corner $macros
set_kit_rc
set ::clock_tree_built 1
read_block_constraints
set spef $build/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "flow extraction"
} elseif {$stage in {floorplan place cts}} {
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  estimate_parasitics -global_routing
  set wires "global routes"
}
read_block_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Length of a net's wire on each routing layer, in microns
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return $lengths
}

set lines [list "Worst setup path to each pin of $layout at $stage, $corner corner, $wires" \
  "views: [expr {$budget_dir eq "" ? "the partition's own" : "the partition's budget views"}]" ""]
foreach name $pins {
  set ends [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1]
  if {![llength $ends]} { error "trace: no path through $name" }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  lappend lines "pin $name" \
    "startpoint [get_full_name [get_property $end startpoint]], endpoint [get_full_name [get_property $end endpoint]], slack [format %.3f [get_property $end slack]] ns"
  lappend lines [format "  %-40s %-16s %9s %9s %8s %8s  %s" "stage output" master x y "wire um" "ns" "layers of the wire it drives (um)"]
  set total_length 0.0
  set previous $start_arrival
  set at_pin ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] ne "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      if {[get_full_name $pin] eq $name} { set at_pin $arrival }
      continue
    }
    set pin_name [get_full_name $pin]
    set master port
    set x ""
    set y ""
    set net_name ""
    if {[llength [get_ports -quiet $pin_name]]} {
      set bterm [$block findBTerm $pin_name]
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      set y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set master [[$inst getMaster] getName]
      set x [format %.1f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]]
      set y [format %.1f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
      set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
    }
    set lengths [layer_lengths $net]
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set total_length [expr {$total_length + $length}]
    set shown [join [lmap {layer value} $lengths { format "%s %.0f" $layer $value }] ", "]
    lappend lines [format "  %-40s %-16s %9s %9s %8.0f %8.3f  %s" $pin_name $master $x $y $length [expr {$arrival - $previous}] $shown]
    set previous $arrival
  }
  if {$at_pin eq ""} { error "trace: $name is not on its worst path" }
  set delay [expr {$at_pin - $start_arrival}]
  lappend lines [format "  from the startpoint to the pin: %.0f um of wire, %.3f ns, %.3f ns/mm" \
    $total_length $delay [expr {$delay / ($total_length / 1000.0)}]] ""
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "trace: written to $out"
