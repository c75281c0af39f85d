# Top level finish

# Fill the rows with plain fillers, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Metal density fill by the kit's rules
density_fill -rules $kit_platform/fill.json

# Remove the fill outside the L, since density_fill fills the die's bounding
# box and so the neighbour's notch. A rectangle lies inside the L when no edge
# of the L passes through it and its centre is inside.
proc inside_die {points x0 y0 x1 y1} {
  set crossings 0
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] u0 v0
    lassign [lindex $points [expr {($i + 1) % $count}]] u1 v1
    if {$u0 == $u1 && $u0 > $x0 && $u0 < $x1 && max($v0, $v1) > $y0 && min($v0, $v1) < $y1} { return 0 }
    if {$v0 == $v1 && $v0 > $y0 && $v0 < $y1 && max($u0, $u1) > $x0 && min($u0, $u1) < $x1} { return 0 }
    if {($v0 > $y) != ($v1 > $y) && $x < $u0 + ($u1 - $u0) * ($y - $v0) / double($v1 - $v0)} { incr crossings }
  }
  expr {$crossings % 2}
}
set outline [[ord::get_db_block] getDieAreaPolygon]
set points [$outline getPoints]
set removed 0
foreach fill [[ord::get_db_block] getFills] {
  set rect [$fill getRect]
  if {![inside_die $points [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "finish: $removed fill shapes outside the die removed"

# Hand-off netlist and parasitics
write_verilog $build/$design.v
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/$design.spef
