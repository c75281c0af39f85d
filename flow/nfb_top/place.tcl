# Top level placement

# Keep each SRAM output on a bare wire to its capture register. The
# partitions' outputs cross the strip and stay open to repeaters.
set sram_captures {}
foreach {iterm register} [macro_captures] {
  if {[[[$iterm getInst] getMaster] getName] ne $sram_master} continue
  [$iterm getNet] setDoNotTouch 1
  lappend sram_captures $iterm $register
}
puts "place: [expr {[llength $sram_captures] / 2}] SRAM outputs go straight to their capture registers"

# Place the logic in the strip while the channels are blocked
global_placement -timing_driven -density $place_density
detailed_placement

# Chain the scan flops where they landed: the clk flops in four chains, west
# to east, and the reg_clk flops in one
set register_side [lmap cell [all_registers -clock reg_clk -cells] { [sta::sta_to_db_inst $cell] getName }]
set clock_cells {}
set register_cells {}
foreach inst [scan_cells] {
  if {[$inst getName] in $register_side} {
    lappend register_cells $inst
  } else {
    lappend clock_cells $inst
  }
}
set chain_file [open $reports/scan_chains.txt w]
scan_stitch $clock_cells {*}$scan_clock_chains {scan_in[%d]} {scan_out[%d]} sg13g2_buf_2 $chain_file
scan_stitch $register_cells {*}$scan_register_chains {scan_in[%d]} {scan_out[%d]} sg13g2_buf_2 $chain_file
close $chain_file

# Buffer every port, so that no pin meets logic directly
buffer_ports -inputs -outputs

# Spread the synchronized core reset by a tree of eight loads a buffer, held
# at its sizes, with its long wires repeated below like the partitions'. Left
# to repair, it became a chain of some 40 small buffers across the die, and
# its recovery check set the worst setup slack of the release 1.2 respin.
set core_reset [reset_net]
set reset_unbuffered [unbuffer_net $core_reset]
lassign [buffer_tree $core_reset 8 $reset_tree_buffers reset_tree] reset_buffers reset_nets
foreach buffer $reset_buffers {
  $buffer setDoNotTouch 1
}
dict set stage_figures reset_tree_buffers [llength $reset_buffers]
puts "place: [$core_reset getName] drives its resets through [llength $reset_buffers] buffers, in place of $reset_unbuffered"

# Place again with the chains, and pull each SRAM's capture registers to its
# pins, just outside its halo, for the legalizer to settle
global_placement -timing_driven -incremental -density $place_density
pair_revision_ties $revision_ties
set gap [ord::microns_to_dbu $sram_halo]
foreach {iterm register} $sram_captures {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
  $register setLocation $x [expr {[[[$iterm getInst] getBBox] yMax] + $gap}]
}

# Move the memory test's address and pattern registers to the mean of their
# macro pins, between the preamble buffers and the pilot map
place_bist_drivers
detailed_placement

# Open the channels to repeaters
set block [ord::get_db_block]
set strip_top [ord::microns_to_dbu $strip_height]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box yMin] < $strip_top} continue
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  odb::dbBlockage_destroy $blockage
  create_blockage -region $region -soft
}

# Put a repeater in the channel below every partition pin. A partition output
# then drives a short stub, as its budget assumes, and each input is driven
# from beside its pin by the buf_4 that the partition's constraints name. The
# repeaters and their stubs are held, and the repeaters fixed where they are
# first legalized, because setup repair otherwise sized them down and later
# legalizations pushed them up to 210 um along the crowded channel.
set clock_nets [lmap clock [all_clocks] { port_net [get_name [get_property $clock sources]] }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeaters 0
set far_nets {}
foreach net $reset_nets {
  dict set far_nets $net 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set edge [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} continue
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
      if {![llength $loads]} continue
      if {[llength [$net getBTerms]]} { error "place: [$net getName] joins a partition output to a port" }
      set y [ord::dbu_to_microns [expr {$edge - 2 * $row_height}]]
      set buffer [insert_buffer_before $partition_output_repeater $loads partition_repeater_[incr repeaters] $x $y]
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      dict set far_nets [[$buffer findITerm X] getNet] 1
    } else {
      set y [ord::dbu_to_microns [expr {$edge - 4 * $row_height}]]
      set buffer [insert_buffer_before $partition_input_repeater [list $iterm] partition_repeater_[incr repeaters] $x $y]
      [[$buffer findITerm X] getNet] setDoNotTouch 1
      $buffer setDoNotTouch 1
      if {[llength [$net getITerms]] <= $wire_repeat_pins} {
        dict set far_nets $net 1
      }
    }
  }
}

# Put waypoints in channels on each net of its own that a partition sends
# across others, spread in the order of its pins over the span that the
# settings give. Each leg between two waypoints then runs straight over one
# partition on TopMetal1, between its straps, and not down the channels.
if {[info exists partition_waypoints]} {
  set waypoints 0

  # Legalize the pin repeaters first, then give each waypoint the free row
  # slot nearest its place in its channel. Left to the legalizer among the
  # repeaters, 63 of the 478 went up to 600 um down the channel between the
  # bottom row's partitions, and their nets with them.
  detailed_placement
  set waypoint_width [[[ord::get_db] findMaster $partition_waypoint_buffer] getWidth]
  set row_slots {}
  foreach row [$block getRows] {
    dict set row_slots $row {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach row [dict keys $row_slots] {
      set rbox [$row getBBox]
      if {[$box yMin] >= [$rbox yMax] || [$box yMax] <= [$rbox yMin] || [$box xMin] >= [$rbox xMax] || [$box xMax] <= [$rbox xMin]} continue
      dict lappend row_slots $row [list [$box xMin] [$box xMax]]
    }
  }
  # Take off the buffers that timing-driven placement strung on each crossing
  # net while the channels were closed. They stood in the strip, one of them
  # 2 mm off the net's course, and the wire kept their detour (nw-04). The
  # waypoints and the length repeaters then lay the net out afresh.
  set unbuffered 0
  dict for {name spec} $partition_waypoints {
    lassign $spec channels x_low x_high
    set crossing {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} continue
      set repeater ""
      foreach other [$net getITerms] {
        if {[string match partition_repeater_* [[$other getInst] getName]]} { set repeater [$other getInst] }
      }
      if {$repeater eq ""} continue
      if {[$iterm isOutputSignal]} {
        set far [[$repeater findITerm X] getNet]
        if {$far in $reset_nets} continue
        incr unbuffered [unbuffer_net $far 1]
        set ends [lmap load [$far getITerms] { if {![$load isInputSignal]} continue; set load }]
      } else {
        set far [[$repeater findITerm A] getNet]
        if {$far in $reset_nets} continue
        incr unbuffered [unbuffer_leg [$repeater findITerm A]]
        set far [[$repeater findITerm A] getNet]
        set ends [list [$repeater findITerm A]]
        set own_port [expr {[llength [$far getBTerms]] == 1 && [llength [$far getITerms]] == 1}]
        if {!$own_port && ([llength [$far getITerms]] != 2 || [llength [$far getBTerms]])} continue
      }
      lappend crossing [list [[$iterm getBBox] xMin] [$iterm isOutputSignal] $ends [reaches_port $far]]
    }
    set crossing [lsort -integer -index 0 $crossing]
    set spread [lmap item $crossing { if {[lindex $item 3]} continue; set item }]
    set step [expr {($x_high - $x_low) / max([llength $spread], 1)}]
    set index 0
    set straight 0
    foreach item $crossing {
      lassign $item pin_x output ends port
      set route $channels
      if {$port} {
        set x [ord::dbu_to_microns $pin_x]
        if {[info exists partition_port_waypoints] && [dict exists $partition_port_waypoints $name]} {
          set route [dict get $partition_port_waypoints $name]
        }
        incr straight
      } else {
        set x [expr {$x_low + ($index + 0.5) * $step}]
        incr index
      }
      foreach below $route {
        set top [[[$block findInst $below] getBBox] yMin]
        set bottom [expr {$top - [ord::microns_to_dbu $channel]}]
        set y [expr {$top - [ord::microns_to_dbu [expr {$channel / 2}]]}]
        set spot [waypoint_slot $row_slots $bottom $top [ord::microns_to_dbu $x] $y $waypoint_width]
        if {![llength $spot]} { error "place: no row slot for a waypoint of $name below $below" }
        lassign $spot row slot_x
        dict lappend row_slots $row [list $slot_x [expr {$slot_x + $waypoint_width}]]
        set held [lmap end $ends { if {![[$end getInst] isDoNotTouch]} continue; $end getInst }]
        foreach inst $held { $inst setDoNotTouch 0 }
        set buffer [insert_buffer_before $partition_waypoint_buffer $ends partition_waypoint_${name}_[incr waypoints] \
          [ord::dbu_to_microns $slot_x] [ord::dbu_to_microns [[$row getBBox] yMin]]]
        foreach inst $held { $inst setDoNotTouch 1 }
        $buffer setOrient [$row getOrient]
        $buffer setLocation $slot_x [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        dict set far_nets [[$buffer findITerm X] getNet] 1
        dict set far_nets [[$buffer findITerm A] getNet] 1
        if {!$output} {
          set ends [list [$buffer findITerm A]]
        }
      }
    }
    puts "place: waypoints for $index of $name's nets below [join $channels {, }], x $x_low to $x_high um, and $straight port nets straight below their pins"
  }
  puts "place: $unbuffered placement buffers taken off the crossing nets"
  dict set stage_figures partition_waypoints $waypoints
  dict set stage_figures crossing_buffers_removed $unbuffered

  global_connect
}

# Put a buffer beside every port but the clocks, so that no port net runs
# into the die. buffer_ports leaves the ports under case analysis unbuffered
# (scan_mode), and its buffers went where the placer put them: on the
# signed-off layout 61 outputs were driven from more than 50 um away, the
# IFFT outputs from up to 1.5 mm with 0.86 ns transitions at slow, and setup
# repair had hung repeaters straight on 40 input nets, up to 1.5 mm from the
# pin. The level above then met a wire, not a buffer, at those pins. Each
# port's buffer now stands beside its pin, its port net is held, and the
# wire behind it is repeated like the partitions' stubs.
set core_rows [lmap row [$block getRows] { $row getBBox }]
set port_gap [ord::microns_to_dbu $port_buffer_gap]
set port_buffers {}
set port_buffers_added 0

# Each port buffer takes the site slot nearest its pin that no other port
# buffer or fixed cell holds, and is fixed there before the legalization, which then moves
# the logic around it. Legalized with the logic, five BICM buffers of one
# build stood up to 27 um from their pins.
set port_slots {}
foreach row [$block getRows] {
  dict set port_slots $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [dict keys $port_slots] {
    set rbox [$row getBBox]
    if {[$box yMin] >= [$rbox yMax] || [$box yMax] <= [$rbox yMin] || [$box xMin] >= [$rbox xMax] || [$box xMax] <= [$rbox xMin]} continue
    dict lappend port_slots $row [list [$box xMin] [$box xMax]]
  }
}
set port_window [ord::microns_to_dbu 40.0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  lassign [beside_pin [$bterm getBBox] $core_rows $port_gap] x y steps
  if {$steps > 2} {
    puts "place: [$bterm getName]'s buffer stands [expr {$steps * $port_buffer_gap}] um from its pin"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set load [lindex $iterms 0]
    if {[llength $iterms] == 1 && [[$load getMTerm] getName] eq "A" &&
        [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] &&
        ![string match partition_waypoint_* [[$load getInst] getName]]} {
      set buffer [$load getInst]
    } else {
      # Lift the hold on the partitions' input repeaters while they move to
      # the new buffer's net
      set held_loads [lmap iterm $iterms { if {![[$iterm getInst] isDoNotTouch]} continue; $iterm getInst }]
      foreach inst $held_loads { $inst setDoNotTouch 0 }
      set buffer [insert_buffer_before $port_input_buffer $iterms port_buffer_[incr port_buffers_added] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      foreach inst $held_loads { $inst setDoNotTouch 1 }
    }
    set inner [[$buffer findITerm X] getNet]
  } else {
    set driver [lindex $iterms 0]
    set pins [lmap iterm $iterms { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    if {[llength $iterms] != 1} {
      error "place: output [$bterm getName] is not driven by one cell alone: $pins"
    }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    } else {
      # Timing-driven placement can leave another cell on the port, such as
      # an inverter of a pair: put the port's own buffer behind it
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_input_buffer] \
        port_buffer_[incr port_buffers_added]]
      set feed [odb::dbNet_create $block port_buffer_${port_buffers_added}_net]
      $net setDoNotTouch 0
      $driver disconnect
      $driver connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      puts "place: output [$bterm getName] was driven by $pins, now by [$buffer getName]"
    }
    set inner [[$buffer findITerm A] getNet]
  }
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set spot [waypoint_slot $port_slots [expr {$pin_y - $port_window}] [expr {$pin_y + $port_window}] \
    [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}] [$master getWidth]]
  if {![llength $spot]} { error "place: no site slot for [$bterm getName]'s buffer" }
  lassign $spot row slot_x
  dict lappend port_slots $row [list $slot_x [expr {$slot_x + [$master getWidth]}]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $slot_x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  dict set far_nets $inner 1
  lappend port_buffers $buffer
}
puts "place: [llength $port_buffers] port buffers beside their pins, $port_buffers_added of them added"

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match partition_repeater_* [$inst getName]] || [string match partition_waypoint_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}
dict set stage_figures partition_repeaters $repeaters
dict set stage_figures port_buffers [llength $port_buffers]

# Repeat the long wires between the strip and the pin repeaters. Every other
# net is held meanwhile, because a length limit over the whole strip added
# 1,715 buffers, most of which setup repair took out again. Small buffers are
# barred and the new repeaters keep their size, because repair otherwise left
# chains of buf_1 that cost the partitions' reset 3 ns in shift mode, which
# the flow does not time.
estimate_parasitics -placement
set held {}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $far_nets $net]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  dict set before $inst 1
}
set_dont_use $small_repeaters
repair_design -max_wire_length $max_wire_length
unset_dont_use $small_repeaters
foreach net $held {
  $net setDoNotTouch 0
}
set wire_repeaters 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} continue
  $inst setDoNotTouch 1
  incr wire_repeaters
}
dict set stage_figures wire_repeaters $wire_repeaters

# Repair limits and timing, then legalize. Constant nets lose the trees that
# placement and repair gave them, and their loads are tied again in groups.
repair_design
untangle_tie_nets $revision_ties 8
detailed_placement
estimate_parasitics -placement
repair_timing -setup

pull_logic_into_strip

# Spread the spare groups
lassign [place_spares $spare_cells $spare_pitch $spare_reach [spare_sites $sram_master $spare_regions] $reports/spares.txt] \
  spare_groups spare_count spare_area
dict set stage_figures spare_groups $spare_groups
dict set stage_figures spare_cells $spare_count
dict set stage_figures spare_area_um2 [format %.0f $spare_area]
detailed_placement
keep_revision_pairs $revision_ties
check_placement -verbose
