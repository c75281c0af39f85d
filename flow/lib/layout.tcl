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
