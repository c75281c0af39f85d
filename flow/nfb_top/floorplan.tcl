# Top level floorplan

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }
proc port_names {patterns} { lmap port [get_ports $patterns] { get_name $port } }

# Size the L from the partition's abstract
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set lower_columns 0
set upper_columns 0
set upper_rows 0
dict for {name slot} $partition_slots {
  lassign $slot column row orientation
  if {$row == 0} { set lower_columns [expr {max($lower_columns, $column + 1)}] }
  if {$row == 1} { set upper_columns [expr {max($upper_columns, $column + 1)}] }
  set upper_rows [expr {max($upper_rows, $row)}]
}
lassign $neighbour_size neighbour_width neighbour_height
set die_width [expr {$lower_columns * $partition_width + ($lower_columns - 1) * $channel}]
set notch_y [expr {$strip_height + 2 * $channel + $partition_height}]
set arm_height [expr {$upper_rows * ($partition_height + $channel) - $channel}]
set die_height [expr {$notch_y + max($arm_height, $neighbour_height)}]

# The neighbour takes the north-east corner, or the north-west one, where
# notch_x is then the notch's east edge
if {![info exists neighbour_corner]} {
  set neighbour_corner north-east
}
if {$neighbour_corner eq "north-east"} {
  set notch_x [expr {min($upper_columns * ($partition_width + $channel), $die_width - $neighbour_width)}]
  set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
} elseif {$neighbour_corner eq "north-west"} {
  set notch_x $neighbour_width
  set outline [list 0 0 $die_width 0 $die_width $die_height $notch_x $die_height $notch_x $notch_y 0 $notch_y]
} else {
  error "floorplan: neighbour_corner $neighbour_corner is neither north-east nor north-west"
}
puts [format "floorplan: die %.2f x %.2f um, %s notch with its inner corner at (%.2f, %.2f)" \
  $die_width $die_height $neighbour_corner $notch_x $notch_y]

# Draw the die as the L, with rows a site and a row inside each of its edges.
# The cells' wells reach 0.39 um past a row and the grid's via stacks on an
# outer rail 0.63 um, which on the die's edge would meet an abutting neighbour.
set margin_x 0.48
set margin_y 3.78
if {$neighbour_corner eq "north-east"} {
  set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] $margin_x [expr {$die_height - $margin_y}]]
} else {
  set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}] [expr {$notch_x + $margin_x}] [expr {$die_height - $margin_y}] \
    [expr {$notch_x + $margin_x}] [expr {$notch_y - $margin_y}] $margin_x [expr {$notch_y - $margin_y}]]
}
initialize_floorplan -die_area $outline -core_area $core -site CoreSite
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Places the partitions in their slots by the database, because the core is cut back to whole
# sites and rows and the partitions on the die's north and east edges reach past it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set name [$inst getName]
  if {![dict exists $partition_slots $name]} { error "floorplan: $name has no slot" }
  lassign [dict get $partition_slots $name] column row orientation
  set x [expr {$column * ($partition_width + $channel)}]
  set y [expr {$strip_height + $channel + $row * ($partition_height + $channel)}]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at ($x, $y) $orientation"
}

# Place the strip's SRAMs on its south edge, pins facing north, by the
# database, since the core starts a row above that edge
set preamble_buffers {}
set pilot_maps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[string match $preamble_pattern [$inst getName]]} { lappend preamble_buffers [$inst getName] }
  if {[string match $pilot_pattern [$inst getName]]} { lappend pilot_maps [$inst getName] }
}
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set x $preamble_x
foreach name [lsort $preamble_buffers] {
  [$block findInst $name] setOrient MX
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] 0
  set x [expr {$x + $sram_width + 2 * $sram_halo}]
}
set x $pilot_x
foreach name [lsort $pilot_maps] {
  [$block findInst $name] setOrient MX
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] 0
  set x [expr {$x + $sram_width + 2 * $sram_halo}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    if {[[$inst getMaster] getName] eq $sram_master} {
      $inst setPlacementStatus FIRM
      puts "floorplan: [$inst getName] at ([microns [lindex [$inst getLocation] 0]], 0) MX"
    } else {
      error "floorplan: macro [$inst getName] has no place"
    }
  }
}

# Cut the rows under the macros
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Close the pocket between the die's west edge and the first preamble SRAM's
# halo. No spare group fits in its 10 um, and in release 1.2 eight cells there
# lay 206 um from the nearest group.
set pocket_x [ord::microns_to_dbu [expr {$preamble_x - $sram_halo}]]
set pocket_y [ord::microns_to_dbu [expr {$sram_height + $sram_halo}]]
set pocket_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $pocket_x && [$box yMin] < $pocket_y} {
    odb::dbRow_destroy $row
    incr pocket_rows
  }
}
puts "floorplan: $pocket_rows rows of the pocket west of the first SRAM removed"

# Cut back the rows that reach past the core under the notch. The floorplan
# kept one whose top edge lies 0.38 um short of the notch, past the core's
# outline, and the grid drew no rail on that edge, so the cells in it had
# their VSS only along their own rails from the row's west end.
set notch_core_y [ord::microns_to_dbu [expr {$notch_y - $margin_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_core_y} continue
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  if {$neighbour_corner eq "north-east"} {
    set notch_core_x [ord::microns_to_dbu [expr {$notch_x - $margin_x}]]
    if {[$box xMax] <= $notch_core_x} continue
    set keep [expr {($notch_core_x - $x) / $spacing}]
  } else {
    set notch_core_x [ord::microns_to_dbu [expr {$notch_x + $margin_x}]]
    if {[$box xMin] >= $notch_core_x} continue
    set skip [expr {($notch_core_x - $x + $spacing - 1) / $spacing}]
    set keep [expr {[$row getSiteCount] - $skip}]
    set x [expr {$x + $skip * $spacing}]
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $keep $spacing
  }
  puts [format "floorplan: row %s cut back to %d sites under the notch" $name [expr {max($keep, 0)}]]
}

# Remove the rows of the gap between a north-west notch and the arm. They are
# 9 um wide, too narrow for a spare group, and the clock and wire repairs
# put 42 cells there up to 450 um from the nearest group.
if {$neighbour_corner eq "north-west"} {
  set gap_low [ord::microns_to_dbu $notch_x]
  set gap_high [ord::microns_to_dbu [expr {$notch_x + $channel}]]
  set gap_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_low && [$box xMax] <= $gap_high && [$box yMin] >= $notch_core_y - [ord::microns_to_dbu $margin_y]} {
      odb::dbRow_destroy $row
      incr gap_rows
    }
  }
  puts "floorplan: $gap_rows rows of the gap beside the notch removed"
}

# Blocks the channels and the band under the notch while the logic is placed, because the
# placer pulls logic towards the partitions' pins. Placement opens them for repeaters later.
create_blockage -region [list 0 $strip_height $die_width $notch_y]
if {$neighbour_corner eq "north-east"} {
  create_blockage -region [list 0 $notch_y $notch_x $die_height]
} else {
  create_blockage -region [list $notch_x $notch_y $die_width $die_height]
}

# Place the IFFT pins on the notch's south edge, centred on the channel below
# it. Beside a north-west notch they end short of its inner corner instead,
# where the channel meets the notch.
set west_side [[$block findInst [lindex $ifft_channel 0]] getBBox]
set east_side [[$block findInst [lindex $ifft_channel 1]] getBBox]
set mouth [microns [expr {([$west_side xMax] + [$east_side xMin]) / 2}]]
set ifft_pins [lsort -dictionary [port_names $ifft_ports]]
set first [expr {round(($mouth - $ifft_pin_pitch * ([llength $ifft_pins] - 1) / 2.0) / 0.48) * 0.48}]
if {$neighbour_corner eq "north-west"} {
  set first [expr {round(($notch_x - $ifft_corner_gap - $ifft_pin_pitch * ([llength $ifft_pins] - 1)) / 0.48) * 0.48}]
}
foreach name $ifft_pins {
  set y [expr {$notch_y - $notch_pin_gap - 1.0}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $first $y] -pin_size {0.2 2.0}
  set first [expr {$first + $ifft_pin_pitch}]
}

# Place the BICM pins on the strip's west edge above the SRAMs
set bicm_low [expr {$sram_height + $sram_halo}]
set_io_pin_constraint -pin_names [port_names $bicm_ports] -region left:$bicm_low-$strip_height

# Keep the register, scan, clock and reset pins on the south edge beside the
# SRAMs and their halos, where rows reach the edge, so that each pin's buffer
# can stand beside it. The grid script places them once its vias are there.
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:*
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend excluded -exclude bottom:[expr {[microns [$box xMin]] - $sram_halo}]-[expr {[microns [$box xMax]] + $sram_halo}]
}
lappend excluded -exclude bottom:0-$preamble_x -exclude left:0-$bicm_low -exclude left:$strip_height-$die_height \
  -exclude top:* -exclude right:*
set pin_arguments [list -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excluded]

# Swap the registers for scan flops ahead of the grid
scan_swap scan_en $scan_plain
