# Top level floorplan check

source flow/lib/kit.tcl
source flow/[expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "nfb_top"}]/setup.tcl

# Targets
set max_l_area_mm2 7.0
set max_channel 40.0
set partition_orientations {R0 MY}
set unrotated {R0 MX MY R180}
set ifft_reach 200.0
set top_signal_layer TopMetal1
set top_supply_layer TopMetal2
set repeater_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set clock_ports {clk}
set port_buffer_reach 25.0

# Read the stage
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/nfb_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set database $build/$stage.odb

# Before the tree, reg_clk still meets its registers, whose buffer the tree
# stage puts beside the pin
if {$stage in {floorplan place}} {
  lappend clock_ports reg_clk
}
if {![file exists $database]} {
  puts "check: $database is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check: floorplan targets of $database"

# Apply the deliberate fault that a test of this check names, in memory only:
# the die as its whole bounding box, a partition turned, or a pin moved
set fault [expr {[info exists ::env(FAULT)] ? [string trim $::env(FAULT)] : ""}]
switch -- [lindex $fault 0] {
  "" {}
  box {
    set die_box [$block getDieArea]
    set rect [odb::Rect]
    $rect init [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]
    $block setDieArea $rect
  }
  orient {
    lassign $fault - name orientation
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setPlacementStatus $status
  }
  pin {
    lassign $fault - name dx dy
    set term [$block findBTerm $name]
    set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {[ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] + $dx}]
    set y [expr {[ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]] + $dy}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x $y] \
      -pin_size [list [ord::dbu_to_microns [$shape getDX]] [ord::dbu_to_microns [$shape getDY]]]
  }
  default {
    puts "check: unknown fault $fault"
    puts "0 passed, 1 failed"
    exit 1
  }
}
if {$fault ne ""} {
  puts "check: deliberate fault $fault"
}

# Items listed open in the pending file, as BLOCK's floorplan check, item
# and stage; a listed item that fails counts as open, not as passed. With a
# deliberate fault nothing is taken as open.
set open {}
set listed {}
set layout_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "nfb_top"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {$fault eq "" && [file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[regexp "^floorplan_${layout_name}:(\\w+):${stage}\$" $key -> item]} { lappend listed $item }
  }
  close $in
}

set passed 0
set failed 0
proc result {name ok text} {
  if {$ok} {
    incr ::passed
    set word pass
  } elseif {$name in $::listed} {
    lappend ::open $name
    set word OPEN
  } else {
    incr ::failed
    set word FAIL
  }
  puts [format "check: %-12s %s  %s" $name $word $text]
}
proc um {value} { format %.2f [ord::dbu_to_microns $value] }
proc dbu {value} { ord::microns_to_dbu $value }
proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside_polygon {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($x1 - $x0) * ($y - $y0) / double($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
proc polygon_meets_box {points box} {
  lassign $box bx0 by0 bx1 by1
  foreach point $points {
    lassign $point x y
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 1 }
  }
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} { return 1 }
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} { return 1 }
  }
  inside_polygon $points [expr {($bx0 + $bx1) / 2.0}] [expr {($by0 + $by1) / 2.0}]
}
proc outside_shape {kind box} {
  lassign $box x0 y0 x1 y1
  lappend ::outside "$kind at ([um $x0], [um $y0]) ([um $x1], [um $y1])"
}
proc box_inside_polygon {points box} {
  lassign $box bx0 by0 bx1 by1
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} { return 0 }
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} { return 0 }
  }
  inside_polygon $points [expr {($bx0 + $bx1) / 2.0}] [expr {($by0 + $by1) / 2.0}]
}

# Gather the macros
set partitions {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} { dict set partitions [$inst getName] $inst }
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
puts "check: [dict size $partitions] partitions, [llength $macros] macros, [llength $cells] cells"

# Place the neighbour's box in the die's north-east or north-west corner
set die [$block getDieArea]
lassign $neighbour_size neighbour_width neighbour_height
if {![info exists neighbour_corner]} { set neighbour_corner north-east }
if {$neighbour_corner eq "north-west"} {
  set notch [list [$die xMin] [expr {[$die yMax] - [dbu $neighbour_height]}] [expr {[$die xMin] + [dbu $neighbour_width]}] [$die yMax]]
} else {
  set notch [list [expr {[$die xMax] - [dbu $neighbour_width]}] [expr {[$die yMax] - [dbu $neighbour_height]}] [$die xMax] [$die yMax]]
}
set neighbour_box [lmap value $notch { um $value }]

# Read the routed wires shape by shape, which only a routed stage has
set outline [[$block getDieAreaPolygon] getPoints]
set outside {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set routed_nets 0
set routed_in_notch {}
set routed_too_high {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed_nets
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[boxes_meet [box_of $shape] $notch]} { lappend routed_in_notch [$net getName] }
    if {![box_inside_polygon $outline [box_of $shape]]} { outside_shape "[$net getName] wire" [box_of $shape] }
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend routed_too_high "[$net getName] on [$layer getName]"
    }
  }
}

# Check the L's area
set area 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  set area [expr {$area + ($x0 * double($y1) - $x1 * double($y0)) / 2.0}]
}
set area_mm2 [expr {abs($area) / pow([$block getDbUnitsPerMicron], 2) / 1e6}]
set box_mm2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] / 1e6}]
result l_area [expr {$area_mm2 <= $max_l_area_mm2}] [format "L %.3f mm2 of at most %.1f, bounding box %.3f mm2, %d corners" $area_mm2 $max_l_area_mm2 $box_mm2 $count]

# Check that the neighbour's notch holds nothing of the top
set intruders [lsort -unique $routed_in_notch]
if {[polygon_meets_box $outline $notch]} { lappend intruders die }
foreach inst [$block getInsts] {
  if {[boxes_meet [box_of [$inst getBBox]] $notch]} { lappend intruders [$inst getName] }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[boxes_meet [box_of $shape] $notch]} { lappend intruders [$term getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[boxes_meet [box_of $shape] $notch]} { lappend intruders [$net getName]; break }
    }
  }
}
result notch [expr {![llength $intruders]}] "neighbour box $neighbour_box um; inside it: [lrange [lsort -unique $intruders] 0 5]"

# Check that every shape of the database lies inside the L, so that a
# neighbour abutting any of its edges meets none of them
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[box_inside_polygon $outline [box_of $shape]]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
        outside_shape "[$net getName] $via" [box_of $shape]
      } else {
        outside_shape "[$net getName] [[$shape getTechLayer] getName]" [box_of $shape]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![box_inside_polygon $outline [box_of [$inst getBBox]]]} { outside_shape [$inst getName] [box_of [$inst getBBox]] }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {![box_inside_polygon $outline [box_of $shape]]} { outside_shape "pin [$term getName]" [box_of $shape] }
    }
  }
}
set fills 0
foreach fill [$block getFills] {
  incr fills
  set rect [$fill getRect]
  if {![box_inside_polygon $outline [box_of $rect]]} { outside_shape "fill [[$fill getTechLayer] getName]" [box_of $rect] }
}
set shown [lrange $outside 0 3]
result outline [expr {![llength $outside]}] "[llength $outside] shapes outside the L, of wires, supply wires, instances, pins and $fills fills; e.g. $shown"

# Check the pin edges
set strip_top [dbu $strip_height]
lassign $ifft_channel west_side east_side
set mouth [expr {([[[dict get $partitions $west_side] getBBox] xMax] + [[[dict get $partitions $east_side] getBBox] xMin]) / 2}]
set misplaced {}
set groups {bicm 0 ifft 0 south 0 supply 0 other 0}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  lassign [box_of [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
  if {[string match bicm* $name]} {
    dict incr groups bicm
    if {$x0 != 0 || $y1 > $strip_top} { lappend misplaced "$name at ([um $x0], [um $y0])" }
  } elseif {[string match ifft* $name]} {
    dict incr groups ifft
    # On the notch's south edge near the channel's mouth, or beside a
    # north-west notch on its east edge near the inner corner
    set south [expr {$y1 <= [lindex $notch 1] && [lindex $notch 1] - $y1 <= [dbu 1.0] && abs(($x0 + $x1) / 2 - $mouth) <= [dbu $ifft_reach]}]
    set east [expr {$neighbour_corner eq "north-west" && $x0 >= [lindex $notch 2] && $x0 - [lindex $notch 2] <= [dbu 1.0] &&
      $y0 >= [lindex $notch 1] && $y1 - [lindex $notch 1] <= [dbu $ifft_reach]}]
    if {!$south && !$east} { lappend misplaced "$name at ([um $x0], [um $y0])" }
  } elseif {[string match reg_* $name] || [string match scan_* $name]} {
    dict incr groups south
    if {$y0 != 0} { lappend misplaced "$name at ([um $x0], [um $y0])" }
  } elseif {[$term getSigType] in {POWER GROUND}} {
    # The supply pins are the TopMetal2 straps over the L, which end at the core
    dict incr groups supply
  } else {
    dict incr groups other
    if {$x0 != 0 && $y0 != 0 && $x1 != [$die xMax] && $y1 != [$die yMax]} { lappend misplaced "$name off the edge" }
  }
}
result pins [expr {![llength $misplaced]}] "[dict get $groups bicm] BICM west, [dict get $groups ifft] IFFT at the mouth x=[um $mouth], [dict get $groups south] south, [dict get $groups supply] supply; wrong: [lrange $misplaced 0 5]"

# Check that every port but clk meets one buffer and nothing else, within
# reach of its pin, so that no port net runs into the die. The clk pin feeds
# the SRAM branch and the register tree's delay buffers, all beside it.
set far_ports {}
set buffered 0
set unused {}
set reach 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  set iterms [$net getITerms]
  if {![llength $iterms] && [$term getIoType] eq "INPUT"} {
    lappend unused [$term getName]
    continue
  }
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[llength $iterms] != 1} {
    lappend far_ports "[$term getName] meets [llength $iterms] cells"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set reach [expr {max($reach, $distance)}]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend far_ports "[$term getName] meets [[$inst getMaster] getName]"
  } elseif {$distance > [dbu $port_buffer_reach]} {
    lappend far_ports "[$term getName] [um $distance] um"
  } else {
    incr buffered
  }
}
result port_buffers [expr {![llength $far_ports]}] "$buffered ports meet one buffer within [um $reach] um (at most $port_buffer_reach), [llength $unused] inputs unused [lrange $unused 0 3]; wrong [llength $far_ports]: [lrange $far_ports 0 5]"

# Check the macro orientations
set turned {}
foreach inst $macros {
  set allowed [expr {[dict exists $partitions [$inst getName]] ? $partition_orientations : $unrotated}]
  if {[$inst getOrient] ni $allowed} { lappend turned "[$inst getName] [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend turned "[$inst getName] [$inst getPlacementStatus]" }
}
set orientations [lmap name [lsort [dict keys $partitions]] { list $name [[dict get $partitions $name] getOrient] }]
result orientation [expr {![llength $turned]}] "partitions [join $orientations {, }]; wrong: $turned"

# Check the channels between partitions and above the strip
set widths {}
set wide {}
set lowest_row [tcl::mathfunc::min {*}[lmap inst [dict values $partitions] { [$inst getBBox] yMin }]]
dict for {name inst} $partitions {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $strip_top} { lappend wide "$name reaches into the strip" }
  if {$y0 == $lowest_row} {
    lappend widths [um [expr {$y0 - $strip_top}]]
    if {$y0 - $strip_top > [dbu $max_channel]} { lappend wide "$name [um [expr {$y0 - $strip_top}]] above the strip" }
  }
  set east {}
  set north {}
  dict for {other neighbour} $partitions {
    lassign [box_of [$neighbour getBBox]] u0 v0 u1 v1
    if {$other eq $name} continue
    if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1} { lappend east [expr {$u0 - $x1}] }
    if {$u0 < $x1 && $x0 < $u1 && $v0 >= $y1} { lappend north [expr {$v0 - $y1}] }
    if {[boxes_meet [list $x0 $y0 $x1 $y1] [list $u0 $v0 $u1 $v1]]} { lappend wide "$name overlaps $other" }
  }
  foreach gap [concat [lsort -integer $east] [lsort -integer $north]] {
    lappend widths [um $gap]
    if {$gap > [dbu $max_channel]} { lappend wide "$name gap [um $gap]" }
    break
  }
}
set stray {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  if {[[$inst getBBox] yMin] < $strip_top || [string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set repeater 0
  foreach pattern $repeater_masters { if {[string match $pattern $master]} { set repeater 1 } }
  if {!$repeater} { lappend stray "[$inst getName] ($master)" }
}
result channels [expr {![llength $wide] && ![llength $stray]}] "gaps [lsort -unique $widths] um of at most $max_channel; wrong: [lrange $wide 0 3]; logic outside the strip: [llength $stray] [lrange $stray 0 2]"

# Check the keep-outs around macros
set halo [dbu $sram_halo]
set crowded {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  foreach row [$block getRows] {
    if {[boxes_meet [box_of [$row getBBox]] $zone]} { lappend crowded "[$inst getName] row [$row getName]"; break }
  }
}
result keepouts [expr {![llength $crowded]}] "no rows within [um $halo] um of [llength $macros] macros; wrong: [lrange $crowded 0 3]"

# Check the strip's utilization
set strip [list 0 0 [$die xMax] $strip_top]
set free [expr {double([$die xMax]) * $strip_top}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$y0 >= $strip_top} continue
  set free [expr {$free - double($x1 - $x0 + 2 * $halo) * (min($y1 + $halo, $strip_top) - max($y0 - $halo, 0))}]
}
set cell_area 0.0
set spare_area 0.0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set cell [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell}]
  } else {
    set cell_area [expr {$cell_area + $cell}]
  }
}
set utilization [expr {$cell_area / $free}]
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + double([[$inst getBBox] dx]) * [[$inst getBBox] dy]}] }
set whole [expr {($cell_area + $spare_area + $macro_area) / abs($area)}]
# The starting utilization is the placed cells' share, within half a point of
# the target. The tree, hold and timing repair add about three points later,
# which the area breakdown counts by kind.
set figures [format "cells %.1f%% of the strip's free %.3f mm2, %.1f%% with the spares, cells and macros %.1f%% of the L" \
  [expr {100 * $utilization}] [expr {$free / pow([$block getDbUnitsPerMicron], 2) / 1e6}] \
  [expr {100 * ($cell_area + $spare_area) / $free}] [expr {100 * $whole}]]
if {$stage eq "place"} {
  result utilization [expr {abs($utilization - $target_utilization) <= 0.005}] \
    "$figures (at placement [format %.1f [expr {100 * $target_utilization - 0.5}]] to [format %.1f [expr {100 * $target_utilization + 0.5}]]%)"
} else {
  puts "check: utilization  note  $figures (bounded at placement only)"
}

# Check the routing layers
lassign [split $signal_layers -] lowest highest
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set problems [lsort -unique $routed_too_high]
if {$highest ne $top_signal_layer} { lappend problems "signal layers end at $highest" }
set supply_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      dict set supply_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $supply_level} { lappend problems "supply on [$layer getName]" }
    }
  }
}
if {![dict exists $supply_layers $top_supply_layer]} { lappend problems "no $top_supply_layer straps" }
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend problems "[$term getName] on [[$shape getTechLayer] getName]" }
    }
  }
}

result layers [expr {![llength $problems]}] "signals $signal_layers ($routed_nets nets routed), supply on [lsort [dict keys $supply_layers]]; wrong: [lrange $problems 0 3]"

if {[llength $open]} {
  puts "check_floorplan_top: [llength $open] open, listed in $pending_file: [join $open {, }]"
}
puts "check_floorplan_top: $passed passed, $failed failed"
exit [expr {$failed > 0}]
