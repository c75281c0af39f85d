# Metal-only change of a routed level

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set start $::env(START)
set reports $build/reports/eco
file mkdir $reports

source flow/lib/kit.tcl
source flow/$design/setup.tcl

read_db $start
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Nets whose connections change, in order of first touch
set ::touched {}
proc touch {net} {
  set name [$net getName]
  if {[lsearch -exact $::touched $name] < 0} {
    lappend ::touched $name
  }
}

# Find a net, or create it for the change
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "eco: new net $name"
  }
  return $net
}

# Move an instance pin to a net. Only spares and existing instances take
# part, so a missing instance or pin stops the change.
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  # Lift the spares' hold while the pin moves
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict lappend ::lost_pins [$old getName] "$inst_name $pin"
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [eco_net $net_name]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  touch $net
  dict lappend ::added_pins [$net getName] $iterm
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts "eco: $inst_name/$pin from $from to $net_name"
}

# Exchange the nets of two driver pins, such as a tie pair's outputs
proc eco_swap_drivers {inst_a pin_a inst_b pin_b} {
  set block [ord::get_db_block]
  set net_a [[[$block findInst $inst_a] findITerm $pin_a] getNet]
  set net_b [[[$block findInst $inst_b] findITerm $pin_b] getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL"} {
    error "eco: $inst_a/$pin_a or $inst_b/$pin_b has no net"
  }
  set name_a [$net_a getName]
  set name_b [$net_b getName]
  eco_connect $inst_a $pin_a $name_b
  eco_connect $inst_b $pin_b $name_a
}

# Pins that each net gains and loses
set ::added_pins {}
set ::lost_pins {}

# Put a flop into the start's scan chain report after another
set ::scan_inserts {}
proc eco_scan_insert {after inst} {
  lappend ::scan_inserts $after $inst
}

# Apply the level's change
source flow/$design/metal_eco.tcl

# Chain report of the changed layout
set chains_in [file dirname $start]/reports/place/scan_chains.txt
file mkdir $build/reports/place
set in [open $chains_in]
set out [open $build/reports/place/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright [read $in] \n] \n] {
  puts $out $line
  lassign $line chain flop
  foreach {after inst} $::scan_inserts {
    if {[string map {\\ {}} $flop] eq $after} {
      puts $out "$chain $inst"
      incr inserted
    }
  }
}
close $in
close $out
if {$inserted != [llength $::scan_inserts] / 2} {
  error "eco: $inserted of [expr {[llength $::scan_inserts] / 2}] scan insertions found their place"
}

# A routed net that only gains pins keeps its wires and gains a branch; the
# others are routed again whole
set ::extended {}
foreach name $::touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && ![dict exists $::lost_pins $name]} {
    lappend ::extended $name
  }
}
puts "eco: [llength $::extended] nets keep their wires and gain a branch: $::extended"

# Take the wires off the other touched nets
foreach name $::touched {
  if {$name in $::extended} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $build/eco_nets.txt w]
foreach name $::touched {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  puts $out "$name $pins"
}
close $out
puts "eco: [llength $::touched] nets touched, listed in $build/eco_nets.txt"
write_db $build/eco_patched.odb
write_def $build/eco_patched.def

# Route an extended net's new pins as a branch of their own, which ends on
# the net's wire segment nearest to them. That segment becomes the branch's
# pin for the router, and the rest of the net is held with the others.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
lassign [split $eco_layers -] lowest highest
set tap_layers {}
set tech [[ord::get_db] getTech]
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
  lappend tap_layers [[$tech findRoutingLayer $level] getName]
}
set taps {}
set out [open $build/eco_branches.txt w]
set branch 0
foreach name $::extended {
  set net [$block findNet $name]
  set sx 0
  set sy 0
  set pins [dict get $::added_pins $name]
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set best {}
  set best_distance Inf
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    # Pin-access patches are no nodes of the wire for extraction: tap a
    # segment of a micron or more
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $tap_layers} continue
    if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < [$block micronsToDbu 1.0]} continue
    set dx [expr {max([$shape xMin] - $cx, $cx - [$shape xMax], 0)}]
    set dy [expr {max([$shape yMin] - $cy, $cy - [$shape yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$best eq {}} {
    error "eco: $name has no wire on $eco_layers to branch from"
  }
  set branch_net [odb::dbNet_create $block eco_branch_[incr branch]]
  $branch_net setSigType SIGNAL
  foreach iterm $pins {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch_net
  }
  set bterm [odb::dbBTerm_create $branch_net eco_tap_$branch]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $best layer x0 y0 x1 y1
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set taps $name $best
  puts $out "eco_branch_$branch $name $best"
  puts "eco: $name branches from $layer ($x0 $y0) ($x1 $y1), [format %.1f [expr {$best_distance / 1000.0}]] um from its new pins"
}
close $out

# Hold every other net: its wires become fixed shapes of a special net, which
# the routers leave alone and route around. The router would otherwise
# reroute and move neighbours of the touched nets as well.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [string match eco_branch_* $name]} continue
  if {[lsearch -exact $::touched $name] >= 0 && $name ni $::extended} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set skip {}
  if {[dict exists $taps $name]} {
    set skip [dict get $taps $name]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia] && $skip eq [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco: $held nets held with $held_shapes shapes"

# Route the touched nets on the lowest layers that reach
load_corners [lindex $corners 0] $macros
set_routing_layers -signal $eco_layers -clock $eco_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set cells_before [llength [$block getInsts]]
global_route -congestion_report_file $reports/congestion.rpt

# The global router cures antennas with diodes, which a metal-only change
# cannot add. A branch ends on a pin with no driver in this scratch layout,
# so its antenna is judged on the spliced layout instead.
set added_cells [lrange [$block getInsts] $cells_before end]
foreach inst $added_cells {
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) from the global router taken out"
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
detailed_route -skip_antennas -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $highest -verbose 0
puts "eco: router violations [detailed_route_num_drvs]"

# Drop the held shapes again, since only the touched nets' wires are taken
# from this database
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $build/eco_routed.def
