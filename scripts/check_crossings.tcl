# TopMetal1 crossings of the partitions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set database [setting DATABASE build/nfb_top_nw/grt.odb]
set layer_name TopMetal1
set track_pitch 2.28
set track_offset 1.46

# Share of TopMetal1's tracks that the flow's global routing keeps free
# (set_global_routing_layer_adjustment in the route stage), which the plan
# may not count on
set reserve 0.15

if {![file exists $database]} {
  puts "crossings: $database is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $layer_name]
set width [ord::dbu_to_microns [$layer getWidth]]
set spacing [ord::dbu_to_microns [$layer getSpacing]]
proc um {value} { ord::dbu_to_microns $value }

# Count the wires that fit between two strap edges on the router's tracks,
# each clear of the straps and of the wire before it by the layer's spacing
proc wires_between {low high} {
  set half [expr {$::width / 2.0}]
  set count 0
  set last ""
  set first [expr {int(ceil(($low - $::track_offset) / $::track_pitch))}]
  for {set i $first} {$::track_offset + $i * $::track_pitch <= $high} {incr i} {
    set x [expr {$::track_offset + $i * $::track_pitch}]
    if {$x - $half < $low + $::spacing || $x + $half > $high - $::spacing} continue
    if {$last ne "" && $x - $last < $::width + $::spacing} continue
    set last $x
    incr count
  }
  return $count
}

# Shapes of the routed wires, or of the global routes where nothing is routed
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
proc net_boxes {net} {
  set boxes {}
  if {$::routed} {
    if {[$net getWire] eq "NULL"} { return {} }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $::layer} continue
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  } else {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $::layer} continue
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set source [expr {$routed ? "routed wires" : "global routes"}]
puts "crossings: $database, $layer_name from the $source, wires of $width um at $spacing um spacing on a $track_pitch um pitch"

# Take each partition's supply straps on the layer from its master, and count
# the nets whose wires cross its middle against the wires that fit between them
set passed 0
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set straps {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        if {[$rect dy] < [$box dy] / 2} continue
        lappend straps [list [um [$rect xMin]] [um [$rect xMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set edges [concat [list [list [um [$box xMin]] [um [$box xMin]]]] $straps [list [list [um [$box xMax]] [um [$box xMax]]]]]
  set capacity 0
  set gaps 0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set low [lindex $edges [expr {$i - 1}] 1]
    set high [lindex $edges $i 0]
    if {$high <= $low} continue
    incr capacity [wires_between $low $high]
    incr gaps
  }
  # Count the nets that must cross, with pins below and above the partition
  # within its span, and those whose wires cross its middle
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set crossing 0
  set planned 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      if {$y < [$box yMin]} { set below 1 }
      if {$y > [$box yMax]} { set above 1 }
    }
    if {$below && $above} { incr planned }
    foreach shape [net_boxes $net] {
      lassign $shape x0 y0 x1 y1
      if {$y0 <= $middle && $y1 >= $middle && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        incr crossing
        break
      }
    }
  }
  set usable [expr {int($capacity * (1.0 - $reserve))}]
  set ok [expr {[llength $straps] > 0 && $crossing <= $usable && $planned <= $usable}]
  if {$ok} { incr passed } else { incr failed }
  puts [format "crossings: %-10s %s  %d nets must cross it, %d cross it on %s, of %d usable: %d wires fit in %d gaps between %d straps" \
    [$inst getName] [expr {$ok ? "pass" : "FAIL"}] $planned $crossing $layer_name $usable $capacity $gaps [llength $straps]]
}
if {$passed + $failed == 0} {
  puts "crossings: no partition found"
  incr failed
}
puts "crossings: $passed passed, $failed failed"
exit [expr {$failed > 0}]
