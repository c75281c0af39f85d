# Abstract views of a block at one corner

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set source_stage $::env(SOURCE)
source flow/lib/kit.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl

# Views go to the build's abstract folder, or to OUT_DIR for the hand-off
set views $build/abstract
if {[info exists ::env(OUT_DIR)]} {
  set views $::env(OUT_DIR)
}
file mkdir $views

# Copy the constraints into one file without the driving cells, which the
# timing model would otherwise count into every arc
proc flatten_sdc {path out} {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      flatten_sdc $inner $out
      continue
    }
    puts $out $line
  }
  close $file
}
set abstract_sdc $views/${layout}_$corner.sdc
set out [open $abstract_sdc w]
flatten_sdc $sdc $out
close $out

# Time the layout at this corner alone, with its tree, and with the given
# parasitics of the corner where SPEF names them
read_db $build/$source_stage.odb
load_corners [list $corner] $macros
set_kit_rc
set ::clock_tree_built 1
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$source_stage in {drt finish}} {
  extract_for_timing $views/${layout}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${layout}_$corner -cell_name $design $views/${layout}_$corner.lib

# Remove a layer's blockage from the LEF, for a block that leaves the layer to
# the level above
proc drop_obstruction {path layer} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out [open $path w]
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\M} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*(LAYER\s+(\S+)|END)} $line -> word name]} {
      set skipping [expr {$name eq $layer}]
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $out
}

# Block every layer in use over the whole die, but the block's open layers
if {![info exists abstract_open_layers]} {
  set abstract_open_layers {}
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$layout.lef
  foreach layer $abstract_open_layers {
    drop_obstruction $views/$layout.lef $layer
  }
}
