# Picture of a metal-only change: its region, with only the touched nets' wires

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $macros
read_def $::env(DEF)
set block [ord::get_db_block]

# Keep the wires of the touched nets alone
set touched {}
set file [open $::env(NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    lappend touched [lindex $line 0]
  }
}
close $file
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Leave the cells' own Metal1 out, so that the new wires show
save_image -area $::env(AREA) -width 1800 -display_option {Layers/Metal1 false} $::env(IMAGE)
