# Picture of a stage's DEF

# Read the views and the layout
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $macros
read_def $::env(DEF)

# Drop the supply wires from this session's copy where only cells and
# signal wires should show; the display controls need a window
if {[info exists ::env(PICTURE_SUPPLIES)] && $::env(PICTURE_SUPPLIES) eq "hidden"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw the whole die
save_image -width 2000 $::env(IMAGE)
