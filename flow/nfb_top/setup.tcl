# Top level settings

# Views and constraints
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist nfb_slice}
set corners {slow fast}
set sdc constraints/nfb_top.sdc
set flow_free_ports {scan_en}
set dont_use $kit_dont_use

# Repair: the partition's budget views, whose pin arcs are bounded by the
# port budgets, so that a leg which the timing view passes but flat timing
# would fail counts as a violation
set budget_partitions {nfb_slice}

# Floorplan: partitions in columns and rows above the top strip, sized by their abstract
set partition_master nfb_slice
set partition_slots {
  u_slice1 {0 0 R0}
  u_slice2 {1 0 R0}
  u_slice3 {2 0 MY}
  u_slice0 {0 1 R0}
}

# The strip holds 0.533 mm2 beside its SRAMs and their halos, for the top's
# 0.333 mm2 of placed logic at the starting utilization of 62%. With the
# partition's 900.09 um and two channels, the notch edge lies exactly on a row.
set strip_height 255.97
set channel 40.0

# Floorplan: the IFFT neighbour's box, which the L leaves free in its
# north-east corner whatever size the partitions take
set neighbour_size {2640.0 960.0}

# Floorplan: the strip's SRAMs on its south edge, pins facing north
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_halo 10.0
set preamble_pattern *preamble*
set pilot_pattern *pilot*
set preamble_x 20.0
# The pilot map's SRAM at the strip's east end. Between the preamble buffers
# and the east of the strip, its band took all the east-west traffic and
# u_slice2's pins, and global routing was over capacity on 1,529 gcell edges.
set pilot_x 3184.8

# Floorplan: pins
set bicm_ports {bicm_valid* bicm_ready* bicm_cell* bicm_l1_valid bicm_l1_ready bicm_l1_cell*}
set ifft_ports {ifft_valid ifft_ready ifft_iq* ifft_first ifft_preamble}
set south_ports {reg_* scan_* clk rst_n}
set pin_layer_horizontal {Metal3 Metal5}
set pin_layer_vertical Metal4
set ifft_pin_pitch 1.44
set ifft_channel {u_slice2 u_slice3}

# The router counts a pin that touches the notch as a short with it, so the
# IFFT pins stop this far inside the L, at Metal4's spacing and a little more.
set notch_pin_gap 0.3

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5

# Placement: the strip's logic at the starting utilization of the specification
set target_utilization 0.62
set place_density 0.65

# Placement: a repeater at each partition pin and along each long wire from
# it. The partition's budgets assume a 20 fF load on its outputs, which a buf_8
# (8 fF) next to the pin keeps, and a buf_4 driving its inputs.
set partition_output_repeater sg13g2_buf_8
set partition_input_repeater sg13g2_buf_4
set max_wire_length 1000

# Placement: nets of more pins than this, such as the scan enable, reach the
# partitions' input repeaters through trees of their own. The wire repeaters
# are no smaller than a buf_4.
set wire_repeat_pins 9
set small_repeaters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Placement: a buffer beside every port, this far inside the pin, and the
# buffer added where buffer_ports leaves a port without one
set port_buffer_gap 6.0
set port_input_buffer sg13g2_buf_4

# Placement: the farthest that a port buffer may stand from its pin, as the
# floorplan check counts it, centre to centre
set port_buffer_reach 25.0

# Placement: a spare group at each SRAM's capture registers and at each of
# these units, then groups wherever logic in the strip and the channels still
# lies beyond reach of them all. A plain grid that reached every channel put
# 4.4% of the cell area into 99 groups.
set spare_cells {sg13g2_dfrbp_1 sg13g2_mux2_2 sg13g2_a21o_2 sg13g2_nand2_2 sg13g2_nor2_2
  sg13g2_inv_2 sg13g2_buf_2 sg13g2_tiehi sg13g2_tielo}
set spare_pitch 0
set spare_reach 130.0
# The preamble builder leaves out its buffers' SRAM side, which the capture
# groups serve, since the unit's centre otherwise falls over an SRAM.
set spare_regions {
  merge u_merge.*
  scheduler u_scheduler.*
  preamble {u_preamble.* u_preamble.g_buffer* u_preamble.captured*}
  register_port u_reg_port.*
}

# Placement: the revision's tie pairs
set revision_ties u_regs.u_revision.g_bit*

# Placement: cells that may stand in the channels
set repeater_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}

# Move any logic that a repair left in the channels to the strip's top row,
# for the next legalization to settle
proc pull_logic_into_strip {} {
  set strip_top [ord::microns_to_dbu $::strip_height]
  set pulled 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [inst_y $inst] < $strip_top} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[matches_any [$master getName] $::repeater_masters]} continue
    $inst setLocation [inst_x $inst] [expr {$strip_top - [$master getHeight]}]
    incr pulled
  }
  puts "layout: $pulled cells pulled back into the strip"
}

# The point inside the rows nearest a pin's box, on a grid of the given
# gap around the pin's middle: beside the pin, or past the SRAM or halo that
# covers it
proc beside_pin {box rows gap} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set step 1} {$step <= 100} {incr step} {
    set best {}
    for {set i -$step} {$i <= $step} {incr i} {
      for {set j -$step} {$j <= $step} {incr j} {
        if {max(abs($i), abs($j)) != $step} continue
        set px [expr {$x + $i * $gap}]
        set py [expr {$y + $j * $gap}]
        set distance [expr {abs($i) + abs($j)}]
        if {[llength $best] && $distance >= [lindex $best 2]} continue
        foreach row $rows {
          if {$px >= [$row xMin] && $px <= [$row xMax] && $py >= [$row yMin] && $py <= [$row yMax]} {
            set best [list $px $py $distance]
            break
          }
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  error "layout: no row within 100 gaps of the pin at $x $y"
}

# Scan: the first stage of every synchronizer stays a plain flop
set scan_plain {*meta*}

# Scan: the partitions hold chains 0 to 15, the top's clk flops chains 16 to
# 19 and its reg_clk flops chain 20, as count and first chain
set scan_clock_chains {4 16}
set scan_register_chains {1 20}

# Clock tree: the SRAMs on a branch of their own, clocked ahead of their
# capture registers. At a skew bound of 0.15 ns the register block's gated
# branches came up to 45 ps after their sources' at fast, and the global
# routes' estimate put the BICM edge skids' clock up to 0.29 ns late, which
# the setup repair there padded with 174 hold cells.
set clock_max_skew 0.10
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4

# The SRAM lead, from the reads: at 2.375 ns they kept +1.508 ns at slow and
# the SRAM inputs +0.585 ns. Both stay above the top's next worst class (the
# mapper, +0.735 ns) for leads from 1.64 to 2.22 ns, and the lead sits
# between the two.
set sram_clock_lead 1.9
set register_clock_buffer sg13g2_buf_8
set clock_pin_buffer sg13g2_buf_8

# Reset tree: leaves, then every level above
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Hold margins at fast. Sign-off read register paths up to 35 ps under the
# placement estimate of release 1.5, so the repair after the tree keeps
# 25 ps and the ECO, on the wires that sign-off extracts, keeps what flat
# timing asks: 50 ps. Flat timing counts the input ports' delays from the
# mean clock arrival of all registers, the partitions' included, which lies
# before the top's own mean. The ECO measures that difference and keeps it
# at the input ports on top of the 50 ps, with 10 ps more for the flat
# netlist's own delays. A fixed 100 ps had left the derivative, whose mean
# lies 54 ps early, at a flat hold of +0.045 ns (nw-05).
set hold_margin 0.025
set flat_hold_margin 0.05
set flat_port_hold_extra 0.01

# Capture clock pins of the ends under their margin, with the margin, from
# a register or from an input port
proc short_hold_ends {register_margin port_margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {max($register_margin, $port_margin)}]] {
    # The port margin stands for clk's registers, whose mean flat timing
    # counts with the partitions'. The register port's inputs count from
    # reg_clk's own registers and keep the register margin.
    set margin $register_margin
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] &&
        [get_full_name [get_property $path endpoint_clock]] eq "clk"} {
      set margin $port_margin
    }

    # A partition pin's hold is its early budget in the budget view, 0.3 ns
    # after the partition's mean clock arrival, which holds the margin that
    # its port registers need, so it takes none of its own
    set end [get_property $path endpoint]
    if {[llength [get_pins -quiet [get_full_name $end]]] &&
        [get_property [get_cells -of_objects $end] ref_name] in $::budget_partitions} {
      set margin 0.0
    }
    if {[get_property $path slack] >= $margin} continue
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq ""} {
      puts "hold: [get_full_name [get_property $path endpoint]] has no clock pin, left as it is"
      continue
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $pins $name] || [dict get $pins $name] < $margin} {
      dict set pins $name $margin
    }
  }
  return $pins
}

# Repair hold at those ends alone. Asked for a margin, the router's repair
# also pads ends that meet it narrowly: in release 1.5, 435 cells on 374 ends
# for the 68 under 0.1 ns. The margin goes onto the capture clock pins of the
# short ends as hold uncertainty instead, and the repair is asked for just
# under none, which turns that padding off.
proc repair_short_hold {pins} {
  set in [open $::sdc]
  set text [read $in]
  close $in
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> uncertainty]} {
    error "hold: no hold uncertainty in $::sdc"
  }
  puts "hold: [dict size $pins] registers under their margin"
  if {![dict size $pins]} { return 0 }
  dict for {name margin} $pins {
    set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [get_pins $name]
  }
  repair_timing -hold -hold_margin -0.001
  dict for {name margin} $pins {
    unset_clock_uncertainty -hold [get_pins $name]
  }
  return [dict size $pins]
}

# Routing: diodes in hand below the antenna ratios
set antenna_margin 10
