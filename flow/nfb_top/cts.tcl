# Top level clock tree

# Take both clock pins of every SRAM off the register tree
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]
set sram_clock_pins {}
foreach name $srams {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Build the register trees with their skew bounded, so that the port registers
# stay near the mean arrival. The partitions' clock pins are sinks of the clk
# tree, balanced by the insertion delay that their timing views give.
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_tree_buffers {*}$cts_options
set_propagated_clock [all_clocks]
release_sram_lead

# Feed the SRAMs by a branch of their own from the clock pin, so that they
# are clocked ahead of their capture registers
set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
set sram_clock [odb::dbNet_create $block sram_clock]
[$root findITerm A] connect [port_net clk]
[$root findITerm X] connect $sram_clock
foreach iterm $sram_clock_pins {
  $iterm connect $sram_clock
}
set clock_pin [[[port_net clk] getBTerms] getBBox]
$root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + 2 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8

# Set the lead of the SRAM branch over their capture registers at the slow
# corner: buffers ahead of the register tree delay all registers alike
set ::clock_tree_built 1
estimate_parasitics -placement
set capture_clocks {}
foreach {iterm register} [macro_captures] {
  if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
    lappend capture_clocks [get_pins [$register getName]/CLK]
  }
}
proc sram_clock_lead {srams capture_clocks {pin A_CLK}} {
  set sram [lmap name $srams { clock_arrival [get_pins $name/$pin] slow }]
  set capture [lmap pin $capture_clocks { clock_arrival $pin slow }]
  expr {[tcl::mathop::+ {*}$capture] / [llength $capture] - [tcl::mathop::+ {*}$sram] / [llength $sram]}
}
set lead [sram_clock_lead $srams $capture_clocks]
set delays 0
while {$lead < $sram_clock_lead - 0.05 && $delays < 8} {
  set tree_roots {}
  foreach iterm [[port_net clk] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_clock_root"} {
      lappend tree_roots $iterm
    }
  }
  insert_buffer_before $clock_delay_buffer $tree_roots clock_delay_$delays \
    [ord::dbu_to_microns [$clock_pin xMin]] [expr {12.0 + 4 * $delays}]
  estimate_parasitics -placement
  set lead [sram_clock_lead $srams $capture_clocks]
  incr delays
}

# Delay the SRAM branch where the tree leaves it further ahead than the lead
# asks. The register tree balances the partitions' deeper trees, and left the
# SRAMs 2.375 ns ahead in release 1.5, which their inputs paid for.
set sram_head [$block findInst sram_clock_root]
set sram_delays 0
while {$lead > $sram_clock_lead + 0.05 && $sram_delays < 8} {
  set sram_head [insert_buffer_before $clock_delay_buffer [list [$sram_head findITerm A]] clock_delay_sram_$sram_delays \
    [expr {[ord::dbu_to_microns [$clock_pin xMin]] + 10.0}] [expr {12.0 + 4 * $sram_delays}]]
  estimate_parasitics -placement
  set lead [sram_clock_lead $srams $capture_clocks]
  incr sram_delays
}
dict set stage_figures sram_clock_lead_ns [format %.3f $lead]
dict set stage_figures sram_bist_clock_lead_ns [format %.3f [sram_clock_lead $srams $capture_clocks A_BIST_CLK]]
dict set stage_figures sram_delay_buffers $sram_delays
puts "cts: SRAM clock lead $lead ns after $delays delay buffers ahead of the registers and $sram_delays ahead of the SRAMs"

# Drive both clk branches from a buffer beside the pin, so that the port
# meets one cell input. The tree's root alone was an inv_16 of 44 fF in
# release 1.1. Both branches gain the same delay, so the SRAM lead stays.
set core_rows [lmap row [$block getRows] { $row getBBox }]
set clock_pin_box [[lindex [[port_net clk] getBTerms] 0] getBBox]
lassign [beside_pin $clock_pin_box $core_rows [ord::microns_to_dbu $port_buffer_gap]] x y
set tree_roots [lmap iterm [[port_net clk] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set master [[ord::get_db] findMaster $clock_pin_buffer]
insert_buffer_before $clock_pin_buffer $tree_roots clock_pin_root \
  [ord::dbu_to_microns [expr {$x - [$master getWidth] / 2}]] [ord::dbu_to_microns [expr {$y - [$master getHeight] / 2}]]
[port_net clk] setDoNotTouch 1
set pin_box [[lindex [[port_net clk] getBTerms] 0] getBBox]
move_to_free_slot [$block findInst clock_pin_root] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] 1
[$block findInst clock_pin_root] setPlacementStatus FIRM
puts "cts: clk drives [llength $tree_roots] tree roots through clock_pin_root"

# Drive the register clock's tree from a buffer beside its pin, so that the
# port meets one cell input and not the wire to the tree's root. Each pin's
# buffer takes the site slot nearest its pin that no fixed cell holds and is
# fixed there, since the legalization put the derivative's 25.5 um from its
# pin among the south edge's port buffers, and the slot nearest that logic
# left free 33.75 um (nw-04).
set register_clock_pin [[lindex [[port_net reg_clk] getBTerms] 0] getBBox]
lassign [beside_pin $register_clock_pin $core_rows [ord::microns_to_dbu $port_buffer_gap]] x y
set tree_roots [lmap iterm [[port_net reg_clk] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set master [[ord::get_db] findMaster $register_clock_buffer]
insert_buffer_before $register_clock_buffer $tree_roots register_clock_root \
  [ord::dbu_to_microns [expr {$x - [$master getWidth] / 2}]] [ord::dbu_to_microns [expr {$y - [$master getHeight] / 2}]]
[port_net reg_clk] setDoNotTouch 1
set pin_box [[lindex [[port_net reg_clk] getBTerms] 0] getBBox]
move_to_free_slot [$block findInst register_clock_root] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] 1
[$block findInst register_clock_root] setPlacementStatus FIRM
puts "cts: reg_clk drives [llength $tree_roots] tree roots through register_clock_root"

# Spread of the clk port registers' arrivals about the mean, which the port
# budgets count from
set data_inputs [get_ports {bicm_* ifft_ready} -filter "direction == input"]
set data_outputs [get_ports {bicm_*ready* ifft_*} -filter "direction == output"]
set port_register_clocks {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  if {[get_name $pin] eq "CLK"} {
    lappend port_register_clocks $pin
  } elseif {[get_name $pin] eq "D"} {
    lappend port_register_clocks [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
}
set mean [mean_clock_arrival clk slow]
set spread 0.0
foreach pin $port_register_clocks {
  set spread [expr {max($spread, abs([clock_arrival $pin slow] - $mean))}]
}
dict set stage_figures port_register_spread_ns [format %.3f $spread]

# Time the trees as built, and repair setup
read_block_constraints
estimate_parasitics -placement
repair_timing -setup

# Delay the partition inputs that arrive before the partition's minimum
# budget (set_input_delay -min), which its hold timing takes for granted. This
# follows setup repair, which sped up some of these paths. The tree balances
# the partitions' registers against the top's, so the top's own mean clock
# arrival stands for theirs. The margin covers that difference (12 ps in flat
# timing) and sign-off's smaller wire capacitance at fast, which the flow's
# one set of wire values leaves out. A delay cell goes ahead of the pin's
# repeater, so that the buf_4 still drives the pin, and grows or gains a
# second cell until the pin is clear. A pin is left alone where its latest
# arrival at slow has less than 0.5 ns of room below the maximum budget: the
# first cell, a dlygate4sd1_1, adds about 0.2 ns there, and each later step
# at most 0.35 ns. With 1 ns of room asked, at 6.667 ns the partitions' scan
# inputs were all left alone, and u_slice3/scan_in[3] came 0.272 ns after
# the mean in flat timing at fast.
set budget_file [open constraints/nfb_slice_ports.sdc]
set budget_text [read $budget_file]
close $budget_file
if {![regexp {set budget_min ([0-9.]+)} $budget_text -> budget_min] ||
    ![regexp {set budget_inside ([0-9.]+)} $budget_text -> budget_inside]} {
  error "cts: no budget_min or budget_inside in constraints/nfb_slice_ports.sdc"
}
set budget_max [expr {$::clk_period - $budget_inside}]
set early_margin 0.05
set late_room 0.5
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Earliest and latest arrival at a pin from the rising clock at a corner,
# after the mean clock arrival
proc data_arrival {pin corner mean} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set early ""
  set late ""
  foreach {-> values} [regexp -all -inline {\(clk \^\) ([^\n]*)} $text] {
    foreach {edge range} $values {
      lassign [split $range :] low high
      if {[string is double -strict $low] && ($early eq "" || $low < $early)} { set early $low }
      if {[string is double -strict $high] && ($late eq "" || $high > $late)} { set late $high }
    }
  }
  if {$early eq ""} { return {} }
  if {$late eq ""} { set late $early }
  list [expr {$early - $mean}] [expr {$late - $mean}]
}

# Find each partition input and the repeater that drives it
set input_heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match partition_repeater_* [[$driver getInst] getName]]} {
        dict set input_heads [$inst getName]/[[$iterm getMTerm] getName] [list [$driver getInst] [$driver getInst]]
      }
    }
  }
}

# Find the short inputs at both corners. Placement's estimate put long wires
# to u_slice0 up to 0.48 ns slower than routed, so the early arrivals are
# estimated with every wire on Metal5, the fastest layer by the kit's values;
# in the first build this came out below the routed arrival at every input.
# The latest arrival at slow keeps the kit's normal wire values.
set means [dict create fast [mean_clock_arrival clk fast] slow [mean_clock_arrival clk slow]]
set delay_cells {}
set delay_serial 0
set skipped {}
for {set round 0} {$round < 7} {incr round} {
  set_wire_rc -signal -layer Metal5
  estimate_parasitics -placement
  set short {}
  set least ""
  dict for {name head} $input_heads {
    set early ""
    foreach corner {fast slow} {
      set arrival [data_arrival [get_pins $name] $corner [dict get $means $corner]]
      if {[llength $arrival] && ($early eq "" || [lindex $arrival 0] < $early)} { set early [lindex $arrival 0] }
    }
    if {$early eq ""} continue
    if {$least eq "" || $early < $least} { set least $early }
    if {$early < $budget_min + $early_margin && ![dict exists $skipped $name]} {
      dict set short $name $early
    }
  }
  set_kit_rc
  estimate_parasitics -placement
  dict for {name early} $short {
    lassign [data_arrival [get_pins $name] slow [dict get $means slow]] first late
    if {$late > $budget_max - $late_room} {
      dict set skipped $name $late
      dict unset short $name
    } else {
      puts [format "cts: %s arrives %.3f ns after the mean" $name $early]
    }
  }
  puts [format "cts: round %d, earliest partition input %.3f ns after the mean, %d short of %.3f ns" \
    $round $least [dict size $short] [expr {$budget_min + $early_margin}]]
  if {![dict size $short] || $round == 6} break

  # Grow the pin's last delay cell, or put a new one ahead of it
  dict for {name early} $short {
    lassign [dict get $input_heads $name] head repeater
    set next 0
    if {$head ne $repeater} {
      set next [expr {[lsearch -exact $delay_masters [[$head getMaster] getName]] + 1}]
    }
    if {$next > 0 && $next < [llength $delay_masters]} {
      $head setDoNotTouch 0
      $head swapMaster [[ord::get_db] findMaster [lindex $delay_masters $next]]
      $head setDoNotTouch 1
      continue
    }
    lassign [$repeater getLocation] x y
    $head setDoNotTouch 0
    set cell [insert_buffer_before [lindex $delay_masters 0] [list [$head findITerm A]] early_delay_[incr delay_serial] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $head setDoNotTouch 1
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
    dict lappend delay_cells $name $cell
    dict set input_heads $name [list $cell $repeater]
  }
}

# Legalize the delay cells and fix them like the repeaters
global_connect
detailed_placement
set delay_count 0
dict for {name cells} $delay_cells {
  foreach cell $cells {
    $cell setPlacementStatus FIRM
    incr delay_count
  }
}
dict for {name late} $skipped {
  puts [format "cts: %s left short, its latest arrival at slow is %.3f ns after the mean" $name $late]
}
dict set stage_figures early_delay_cells $delay_count
dict set stage_figures early_inputs_left [dict size $skipped]
dict set stage_figures early_input_min_ns [format %.3f $least]

# Repair hold
estimate_parasitics -placement
dict set stage_figures hold_ends_short [repair_short_hold [short_hold_ends $hold_margin $hold_margin]]
pull_logic_into_strip

# Add spare groups where the tree and the repairs put logic beyond reach of
# the groups placed before, such as a clock buffer in mid-channel
lassign [place_spares $spare_cells 0 $spare_reach {} $reports/spares.txt] spare_groups spare_count spare_area
dict set stage_figures spare_groups_added $spare_groups
detailed_placement
keep_revision_pairs $revision_ties
check_placement -verbose
