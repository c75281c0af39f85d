# Layout helpers

proc macro_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pairs of a macro output pin and the register that alone captures it
proc macro_captures {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach name [macro_instances] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set sinks {}
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isInputSignal]} {
          lappend sinks $term
        }
      }
      if {[llength $sinks] != 1} continue
      set register [[lindex $sinks 0] getInst]
      if {[[$register getMaster] isSequential]} {
        lappend pairs $iterm $register
      }
    }
  }
  return $pairs
}

# Keep repairs off the wires from the macros to their capture registers
proc hold_macro_captures {} {
  set count 0
  foreach {iterm register} [macro_captures] {
    [$iterm getNet] setDoNotTouch 1
    incr count
  }
  puts "layout: $count macro outputs go straight to their capture registers"
}

# Move each capture register to just outside the macro's halo, facing its
# pin, for the legalizer to settle
proc place_macro_captures {halo} {
  set block [ord::get_db_block]
  set gap [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach {iterm register} [macro_captures] {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set master [$register getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    if {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $gap - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    $register setLocation $x $y
    incr moved
  }
  puts "layout: $moved capture registers moved to their macro pins"
}

# The register behind a net, through any buffers and inverters that
# synthesis or the timing-driven placement put on it
proc net_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [net_register [$input getNet]]
        }
      }
    }
  }
  return NULL
}

# Move each register that drives the macros' BIST pins to the mean of the
# pins it drives, so that the address and pattern nets reach every macro of
# a controller over the same length; the legalizer settles them
proc place_bist_drivers {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach name [macro_instances] {
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_BIST_* $pin] || $pin eq "A_BIST_CLK" || [$iterm getNet] eq "NULL"} continue
      set register [net_register [$iterm getNet]]
      if {$register eq "NULL"} continue
      set box [$iterm getBBox]
      dict lappend pins [$register getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![dict size $pins]} {
    error "layout: no register drives a BIST pin"
  }
  dict for {name points} $pins {
    set register [$block findInst $name]
    set x 0.0
    set y 0.0
    foreach {px py} $points {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set master [$register getMaster]
    $register setLocation [expr {round($x / $count - [$master getWidth] / 2)}] \
      [expr {round($y / $count - [$master getHeight] / 2)}]
    $register setPlacementStatus PLACED
  }
  puts "layout: [dict size $pins] registers moved to the mean of the BIST pins they drive"
  return [dict size $pins]
}

# Take the buffers and inverters off every net that a tie cell drives, but
# the ties that the pattern names, and tie the loads again in compact groups
# of at most fanout, each group on a tie cell of its value at its centre.
# Placement and repair buffer constant nets like any other, and their
# timing, which sees a constant, never checks those trees' slew: one ran
# 1.5 mm of the strip on a buf_1 to registers' reset pins. Returns the ties.
proc untangle_tie_nets {skip fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]
  set roots {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $ties $master] || [string match $skip [$inst getName]]} continue
    lappend roots $inst [expr {$master eq "sg13g2_tiehi"}]
  }
  set removed 0
  set sinks {0 {} 1 {}}
  foreach {tie value} $roots {
    set net [[$tie findITerm [dict get $ties [[$tie getMaster] getName]]] getNet]
    odb::dbInst_destroy $tie
    if {$net eq "NULL"} continue
    set pending [list $net $value]
    while {[llength $pending]} {
      set pending [lassign $pending net level]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]) && ![$inst isDoNotTouch]} {
          set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
          set next [$output getNet]
          if {$next ne "NULL" && ![llength [$next getBTerms]]} {
            lappend pending $next [expr {[string match sg13g2_inv_* $master] ? 1 - $level : $level}]
            odb::dbInst_destroy $inst
            incr removed
            continue
          }
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend sinks $level [list $x $y $iterm]
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  set made 0
  foreach level {0 1} master {sg13g2_tielo sg13g2_tiehi} pin {L_LO L_HI} {
    set points [dict get $sinks $level]
    if {![llength $points]} continue
    foreach group [bisect_groups $points $fanout] {
      incr made
      set tie [odb::dbInst_create $block [$db findMaster $master] tie_group_$made]
      set net [odb::dbNet_create $block tie_net_$made]
      [$tie findITerm $pin] connect $net
      set x 0
      set y 0
      foreach point $group {
        lassign $point px py iterm
        $iterm connect $net
        incr x $px
        incr y $py
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }
  puts "layout: $removed buffers and inverters taken off tie nets; [llength [dict get $sinks 0]] loads at 0 and [llength [dict get $sinks 1]] at 1 on $made ties"
  return $made
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Figures that a stage script adds to its summary
set stage_figures {}

# Register that a port's net reaches through buffers: forward to a D pin for
# an input, back to a Q pin for an output
proc port_register {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin eq [expr {$input ? "D" : "Q"}]} {
        return [$iterm getInst]
      }
      if {[string match sg13g2_buf_* [$master getName]] && $pin eq [expr {$input ? "A" : "X"}]} {
        lappend queue [[[$iterm getInst] findITerm [expr {$input ? "X" : "A"}]] getNet]
      }
    }
  }
  return NULL
}

# Move each port register next to its pin on the die's edge, for the
# legalizer to settle; ports that match a pattern of skip are left alone
proc place_port_registers {skip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [matches_any [$bterm getName] $skip]} continue
    set register [port_register $bterm]
    if {$register eq "NULL"} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin yMax] <= [$core yMin]} {
      set y [$core yMin]
    } elseif {[$pin yMin] >= [$core yMax]} {
      set y [expr {[$core yMax] - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    $register setLocation $x $y
    incr moved
  }
  puts "layout: $moved port registers moved to their pins"
}

# Put a new buffer ahead of the given input pins, which share one net, at a
# place in microns; returns the buffer
proc insert_buffer_before {master iterms name x y} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The point nearest to (x, y) where a spare group of the given width fits in
# a row
proc spare_spot {rows x y width} {
  set best {}
  foreach row $rows {
    if {[$row dx] < $width} continue
    set px [expr {min(max($x, [$row xMin]), [$row xMax] - $width)}]
    set py [$row yMin]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $px $py $distance]
    }
  }
  return $best
}

# Bins of logic that a spare site at (x, y) brings within reach
proc spare_reach {logic bin x y reach} {
  set near {}
  set span [expr {int($reach / $bin) + 1}]
  set ix [expr {$x / $bin}]
  set iy [expr {$y / $bin}]
  for {set i [expr {$ix - $span}]} {$i <= $ix + $span} {incr i} {
    for {set j [expr {$iy - $span}]} {$j <= $iy + $span} {incr j} {
      if {![dict exists $logic $i,$j]} continue
      lassign [dict get $logic $i,$j] lx ly
      if {hypot($lx - $x, $ly - $y) <= $reach} {
        lappend near $i,$j
      }
    }
  }
  return $near
}

# Spare cells: one group of the given masters at each site, the inputs of a
# group on tie-low cells of its own, the outputs open. The sites are the
# named ones given in microns, then those of a grid of the given pitch over
# the core, each moved to the nearest row and dropped where no row lies within
# half a pitch. Where logic then still lies farther than the given reach from
# every site, sites are added from a finer grid, each time the one that
# brings the most uncovered logic within reach. Spares stay out of repair,
# but for the flop, which the tree builder must be free to pass over.
proc place_spares {masters pitch reach sites report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [lmap row [$block getRows] { $row getBBox }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width_limit [expr {16 * $dbu}]

  # Groups placed before, by the bounding box of their cells
  set placed {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    if {[dict exists $placed $number]} {
      lassign [dict get $placed $number] x0 y0 x1 y1
      dict set placed $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set placed $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set first_group [expr {[dict size $placed] ? [tcl::mathfunc::max {*}[dict keys $placed]] + 1 : 0}]
  set spots {}
  dict for {number box} $placed {
    lassign $box x0 y0 x1 y1
    lappend spots [list placed [expr {($x0 + $x1) / 2 - $width_limit / 2}] [expr {($y0 + $y1) / 2 - 3 * $row_height / 2}]]
  }

  # Named sites
  foreach site $sites {
    lassign $site label x y
    lassign [spare_spot $rows [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width_limit] px py
    lappend spots [list $label $px $py]
  }

  # Sites of the grid
  set step [expr {round($pitch * $dbu)}]
  if {$step > 0} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        lassign [spare_spot $rows $x $y $width_limit] px py distance
        if {$distance > $step / 2} continue
        set near 0
        foreach spot $spots {
          if {[lindex $spot 0] ne "grid"} continue
          if {hypot([lindex $spot 1] - $px, [lindex $spot 2] - $py) < $step / 2} { set near 1 }
        }
        if {!$near} {
          lappend spots [list grid $px $py]
        }
      }
    }
  }

  # Logic in bins of 20 um, and candidate sites on a 40 um grid where it lies
  set bin [expr {20 * $dbu}]
  set offset_x [expr {$width_limit / 2}]
  set offset_y [expr {3 * $row_height / 2}]
  set reach_dbu [expr {$reach * $dbu}]
  set logic {}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set logic [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
    dict set candidates [expr {$x / (2 * $bin)}],[expr {$y / (2 * $bin)}] [list $x $y]
  }

  set uncovered $logic
  foreach spot $spots {
    foreach key [spare_reach $logic $bin [expr {[lindex $spot 1] + $offset_x}] [expr {[lindex $spot 2] + $offset_y}] $reach_dbu] {
      dict unset uncovered $key
    }
  }
  set options {}
  dict for {key point} $candidates {
    lassign [spare_spot $rows {*}$point $width_limit] px py
    lappend options [list $px $py [spare_reach $logic $bin [expr {$px + $offset_x}] [expr {$py + $offset_y}] $reach_dbu]]
  }
  while {$reach > 0 && [dict size $uncovered]} {
    set best {}
    set best_gain 0
    foreach option $options {
      set gain 0
      foreach key [lindex $option 2] {
        if {[dict exists $uncovered $key]} { incr gain }
      }
      if {$gain > $best_gain} {
        set best $option
        set best_gain $gain
      }
    }
    if {!$best_gain} {
      # No site brings this logic within reach: put a group at the nearest
      # place where one fits, unless a group stands about as near already
      set key [lindex [dict keys $uncovered] 0]
      lassign [dict get $uncovered $key] x y
      lassign [spare_spot $rows $x $y $width_limit] px py
      set nearest [expr {hypot($px - $x, $py - $y)}]
      set best [list $px $py [list $key]]
      foreach spot $spots {
        set distance [expr {hypot([lindex $spot 1] + $offset_x - $x, [lindex $spot 2] + $offset_y - $y)}]
        if {$distance < $nearest + $reach_dbu / 2} {
          set best {}
        }
      }
      puts [format "layout: logic at (%.1f, %.1f) um lies beyond reach of every candidate site%s" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $best] ? "" : ", left to the group nearest it"}]]
      if {![llength $best]} {
        dict unset uncovered $key
        continue
      }
    }
    lassign $best px py near
    lappend spots [list cover $px $py]
    foreach key $near {
      dict unset uncovered $key
    }
  }

  # Build each group in rows of up to 16 um, its ties last
  set file [open $report w]
  puts $file "group site x_um y_um cells"
  set area 0.0
  set count 0
  set group $first_group
  foreach spot $spots {
    lassign $spot label x0 y0
    if {$label eq "placed"} continue
    set cells {}
    foreach name $masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${group}_[string map {sg13g2_ {}} $name]]
      lappend cells $inst
    }
    set inputs {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
    }
    for {set tie 0} {$tie * 8 < [llength $inputs]} {incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie$tie]
      set net [odb::dbNet_create $block spare_${group}_tie${tie}_net]
      [$inst findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$tie * 8}] [expr {$tie * 8 + 7}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $inst
    }
    set x $x0
    set y $y0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x > $x0 && $x + $width > $x0 + $width_limit} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr x $width
      set area [expr {$area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr count
    }
    puts $file [format "%d %s %.2f %.2f %d" $group $label [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $cells]]
    incr group
  }
  close $file
  global_connect
  puts [format "layout: %d spare groups added to %d, %d cells, %.0f um2" \
    [expr {$group - $first_group}] [dict size $placed] $count $area]
  return [list [expr {$group - $first_group}] $count $area]
}

# Revision bits: the open tie cell of each bit beside the one that drives it,
# both held with their nets
proc pair_revision_ties {pattern} {
  set block [ord::get_db_block]
  set pairs 0
  foreach high [$block getInsts] {
    if {![string match $pattern [$high getName]] || [[$high getMaster] getName] ne "sg13g2_tiehi"} continue
    set low [$block findInst [string map {u_high u_low} [$high getName]]]
    if {$low eq "NULL"} {
      error "layout: [$high getName] has no tie-low twin"
    }
    set driving {}
    set open {}
    foreach inst [list $high $low] {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend driving $inst
        $net setDoNotTouch 1
      } else {
        lappend open $inst
      }
    }
    if {[llength $driving] != 1} {
      error "layout: [$high getName] and its twin drive [llength $driving] loads"
    }
    lassign [[lindex $driving 0] getLocation] x y
    [lindex $open 0] setLocation [expr {$x + [[[lindex $driving 0] getMaster] getWidth]}] $y
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr pairs
  }
  puts "layout: $pairs revision bits with both ties side by side"
  return $pairs
}

# Centre of the given instances, in microns
proc instances_centre {insts} {
  if {![llength $insts]} {
    error "layout: no instances to take a centre of"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

# Named spare sites: the centre of each SRAM's capture registers, then the
# centre of the instances of each {label pattern}
proc spare_sites {sram_master regions} {
  set captures {}
  foreach {iterm register} [macro_captures] {
    set macro [$iterm getInst]
    if {[[$macro getMaster] getName] ne $sram_master} continue
    dict lappend captures [$macro getName] $register
  }
  set sites {}
  dict for {macro registers} $captures {
    lappend sites [list capture:$macro {*}[instances_centre $registers]]
  }
  # A region is a name pattern, and any more patterns that it leaves out
  foreach {label patterns} $regions {
    set pattern [lindex $patterns 0]
    set excluded [lrange $patterns 1 end]
    set insts [lmap inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
      if {[matches_any [$inst getName] $excluded]} continue
      set inst
    }]
    lappend sites [list $label {*}[instances_centre $insts]]
  }
  return $sites
}

# Net that drives the most register reset pins, through buffers
proc reset_net {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr roots $net
  }
  set best NULL
  set most 0
  dict for {net count} $roots {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

# Take the buffers off a net, so that every load hangs on it directly
proc unbuffer_net {net {keep_ports 0}} {
  set removed 0
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$keep_ports && ($output eq "NULL" || [llength [$output getBTerms]] || [$inst isDoNotTouch] || [$output isDoNotTouch])} continue
      if {$keep_ports && [llength [lmap load [$output getITerms] { if {![[$load getInst] isDoNotTouch]} continue; set load }]]} continue
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
        lappend pending $net
      }
    }
  }
  return $removed
}

# Whether a partition pin's far net is a port's or leads to one through the
# port's buffer
proc reaches_port {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set other [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]] getNet]
    if {$other ne "NULL" && [llength [$other getBTerms]]} { return 1 }
  }
  return 0
}

# Driver of a net that joins it to one load alone, and no port
proc leg_driver {net} {
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# Remove the chain of single-load buffers and inverters that drives a pin,
# back to its first other driver, keeping the polarity: the longest run from
# the pin with an even number of inverters goes. Pairs can stand apart, with
# buffers between them. A buffer that a port drives stays, as the port's own;
# an inverter that a port drives can go, and the port then drives the pin's
# net itself and gets its own buffer later.
proc unbuffer_leg {iterm} {
  set chain {}
  set net [$iterm getNet]
  while 1 {
    set driver [leg_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch]} break
    set master [[$driver getMaster] getName]
    set inverter [string match sg13g2_inv_* $master]
    if {!$inverter && ![string match sg13g2_buf_* $master]} break
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} break
    set port [llength [$feed getBTerms]]
    if {$port && (!$inverter || [llength [$feed getITerms]] != 1)} break
    if {!$port && [llength [$feed getITerms]] != 2} break
    lappend chain [list $driver $feed $inverter]
    if {$port} break
    set net $feed
  }

  # A leg that reaches its port loses the longest run with an even number of
  # inverters; any other leg loses its buffers and adjacent inverter pairs
  # from the pin on, as the spread's nets always have
  set root [lindex $chain end 1]
  set to_port [expr {[llength $chain] && ([llength [$root getBTerms]] || [reaches_port $root])}]
  set count 0
  if {$to_port} {
    set inverters 0
    for {set index 0} {$index < [llength $chain]} {incr index} {
      incr inverters [lindex $chain $index 2]
      if {$inverters % 2 == 0} { set count [expr {$index + 1}] }
    }
  } else {
    set index 0
    while {$index < [llength $chain]} {
      if {![lindex $chain $index 2]} {
        incr index
      } elseif {$index + 1 < [llength $chain] && [lindex $chain [expr {$index + 1}] 2]} {
        incr index 2
      } else {
        break
      }
      set count $index
    }
  }
  if {!$count} { return 0 }
  set feed [lindex $chain [expr {$count - 1}] 1]
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  foreach item [lrange $chain 0 [expr {$count - 1}]] {
    set inst [lindex $item 0]
    set output [[$inst findITerm [expr {[lindex $item 2] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $iterm connect $feed
  $load setDoNotTouch $held
  return $count
}

# Split points {x y item} into groups of at most size, halving each set
# across its wider side
proc bisect_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $wide $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $points] / $groups}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect_groups [lrange $sorted $half end] $size]]
}

# Buffer a high-fanout net as a tree: its loads in compact groups of at most
# fanout, each group behind a buffer at its centre, and the buffers grouped
# again until the driver sees at most fanout loads. Returns the buffers and
# the nets that they and the driver drive.
proc buffer_tree {net fanout masters prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set level 0
  set made {}
  set nets [list $net]
  while {[llength $loads] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $x $y $iterm]
    }
    set buffers {}
    set group 0
    foreach members [bisect_groups $points $fanout] {
      set name ${prefix}_${level}_[incr group]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sx $x
        incr sy $y
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend buffers [$buffer findITerm A]
      lappend made $buffer
      lappend nets $output
    }
    set loads $buffers
    incr level
  }
  return [list $made $nets]
}

# Earliest arrival after the mean clock arrival at each partition input that
# a repeater drives, over the loaded corners, with the repeater or the delay
# cell that heads its chain
proc partition_input_arrivals {master} {
  set block [ord::get_db_block]
  set means {}
  foreach corner $::loaded_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set head ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match partition_repeater_* [[$driver getInst] getName]]} {
          set head [$driver getInst]
        }
      }
      if {$head eq ""} continue
      set repeater $head
      while {1} {
        set feeder ""
        foreach pin [[[$head findITerm A] getNet] getITerms] {
          if {[$pin isOutputSignal]} { set feeder [$pin getInst] }
        }
        if {$feeder eq "" || ![string match *early_delay_* [$feeder getName]]} break
        set head $feeder
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set early ""
      foreach corner $::loaded_corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
        foreach {-> values} [regexp -all -inline {\(clk \^\) ([^\n]*)} $text] {
          foreach {edge range} $values {
            set low [lindex [split $range :] 0]
            if {[string is double -strict $low]} {
              set value [expr {$low - [dict get $means $corner]}]
              if {$early eq "" || $value < $early} { set early $value }
            }
          }
        }
      }
      if {$early ne ""} {
        dict set arrivals $name [list $early $head $repeater]
      }
    }
  }
  return $arrivals
}

# The free slot of the given width nearest to (x, y) in a row that lies
# between bottom and top, all in database units, from each row's list of
# taken intervals; returns the row and the slot's x on the row's sites
proc waypoint_slot {row_slots bottom top x y width} {
  set best {}
  dict for {row taken} $row_slots {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    set site [$row getSpacing]
    set start [$box xMin]
    set gaps {}
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval low high
      if {$low > $start} { lappend gaps [list $start $low] }
      set start [expr {max($start, $high)}]
    }
    if {[$box xMax] > $start} { lappend gaps [list $start [$box xMax]] }
    foreach gap $gaps {
      lassign $gap low high
      set low [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
      set high [expr {[$box xMin] + (($high - [$box xMin]) / $site) * $site}]
      if {$high - $low < $width} continue
      set px [expr {min(max($x, $low), $high - $width)}]
      set px [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}]
      set distance [expr {abs($px - $x) + abs([$box yMin] - $y)}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $row $px $distance]
      }
    }
  }
  lrange $best 0 1
}

# Move an instance to the free site slot nearest (x, y) in database units,
# among the rows within 30 um of that point. With over_logic set, only fixed
# cells take a slot, and the next legalization moves the logic aside.
proc move_to_free_slot {inst x y {over_logic 0}} {
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu 30.0]
  set area [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  set row_slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3] || [$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]} continue
    dict set row_slots $row {}
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    if {$over_logic && [$other getPlacementStatus] eq "PLACED"} continue
    set box [$other getBBox]
    if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2] || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} continue
    foreach row [dict keys $row_slots] {
      set rbox [$row getBBox]
      if {[$box yMin] >= [$rbox yMax] || [$box yMax] <= [$rbox yMin]} continue
      dict lappend row_slots $row [list [$box xMin] [$box xMax]]
    }
  }
  set width [[$inst getMaster] getWidth]
  set spot [waypoint_slot $row_slots [lindex $area 1] [lindex $area 3] [expr {$x - $width / 2}] $y $width]
  if {![llength $spot]} { error "layout: no free site near [$inst getName]" }
  lassign $spot row slot_x
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $slot_x [[$row getBBox] yMin]
  $inst setPlacementStatus $status
}

# Bring each revision bit's open tie back beside its driving one, into the
# free site slot nearest it, where a legalization has moved the driving tie
# towards its load and left the twin behind. The open tie has no net, so it
# moves without a route.
proc keep_revision_pairs {pattern} {
  set block [ord::get_db_block]
  set moved 0
  foreach high [$block getInsts] {
    if {![string match $pattern [$high getName]] || [[$high getMaster] getName] ne "sg13g2_tiehi"} continue
    set low [$block findInst [string map {u_high u_low} [$high getName]]]
    set driving $high
    set open $low
    foreach iterm [$high getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
        set driving $low
        set open $high
      }
    }
    lassign [$driving getLocation] x y
    lassign [$open getLocation] ox oy
    if {hypot($ox - $x, $oy - $y) <= [ord::microns_to_dbu 5.0]} continue
    set width [[$driving getMaster] getWidth]
    move_to_free_slot $open [expr {$x + $width + [[$open getMaster] getWidth] / 2}] $y
    incr moved
  }
  puts "layout: $moved revision ties moved back beside their twins"
  return $moved
}
