# Scan swap and stitch by location

# Scan twin of each register cell, and of the clock gate that synthesis
# infers, whose twin opens on the scan enable
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_lgcp_1   sg13g2_slgcp_1
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace an instance by one of another master under the same name, with the
# same connections; the masters differ in their pins, so swapMaster refuses
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return $inst
}

# Swap each register for its scan twin, with the scan enable on SCE. Registers
# whose names match a pattern of skip stay plain.
proc scan_swap {enable skip} {
  set db [ord::get_db]
  set enable_net [port_net $enable]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $cell]} continue
    set name [$inst getName]
    if {[matches_any $name $skip]} {
      incr kept
      continue
    }
    set inst [replace_master $inst [$db findMaster [dict get $::scan_twins $cell]]]
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped registers and clock gates swapped, $kept left plain"
}

proc scan_cells {} {
  set twins [dict values $::scan_twins]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && [$inst findITerm SCD] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# Order cells in bands of the given height, the band's direction alternating
proc serpentine {cells band upward} {
  set rows {}
  foreach inst $cells {
    dict lappend rows [expr {[inst_y $inst] / $band}] $inst
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Stitch the given scan flops into chains by location, numbered from first.
# The flops are cut into one vertical slab a chain, west to east, each holding
# as many flops. A chain runs up the west half of its slab and back down the
# east half, so that it starts and ends near the south edge, where the scan
# pins are. Each link goes to the open channel report as a line "chain flop".
proc scan_stitch {cells chains first scan_in scan_out buffer report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {20 * $dbu}]
  set cells [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $cells]
  set count [llength $cells]
  for {set slab 0} {$slab < $chains} {incr slab} {
    set chain [expr {$first + $slab}]
    set slab_cells [lrange $cells [expr {$slab * $count / $chains}] [expr {($slab + 1) * $count / $chains - 1}]]
    set half [expr {[llength $slab_cells] / 2}]
    set order [concat [serpentine [lrange $slab_cells 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $slab_cells $half end] $band 0]]

    # Chain the flops from scan_in to scan_out
    set net [port_net [format $scan_in $chain]]
    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [pin_net $inst Q]
      puts $report "$chain [$inst getName]"
    }

    # Drive the scan output from the last flop through a buffer in place of its tie
    set port [port_net [format $scan_out $chain]]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {![drives_anything $driver]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set tail [lindex $order end]
    set name "scan_out_buffer_$chain"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $port
    $inst setLocation [inst_x $tail] [inst_y $tail]
    $inst setPlacementStatus PLACED
    puts "scan: chain $chain of [llength $order] flops"
  }
}
