# Final netlists, plain and with supplies

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
source flow/lib/kit.tcl
source flow/$layout/setup.tcl

# Read the final layout from its DEF, as for the parasitics, so that both
# carry the same names
read_kit_lefs $macros
read_def $::env(DEF)

# Leave out the cells without a signal pin (fillers), which hold no devices
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
    puts "netlists: $count instances of $name left out"
  }
}

# Write the plain netlist, and the one with every supply pin connected for
# the chip's LVS
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
puts "netlists: wrote $::env(NETLIST) and $::env(SUPPLY_NETLIST)"
