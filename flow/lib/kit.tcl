# IHP SG13G2 views, corners and wires

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner names of the cells and of the SRAMs
array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Views of a macro: an SRAM of the kit (its flow's LEF where it has one, as
# sign-off takes it), or a hardened block of this project
proc macro_lef {macro} {
  if {[string match RM_IHPSG13_* $macro]} {
    if {[file exists $::kit_platform/lef/$macro.lef]} {
      return $::kit_platform/lef/$macro.lef
    }
    return $::kit_ref/sg13g2_sram/lef/$macro.lef
  }
  return build/$macro/abstract/$macro.lef
}

proc macro_lib {macro corner} {
  if {[string match RM_IHPSG13_* $macro]} {
    return $::kit_ref/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
  }
  if {[info exists ::budget_view_dirs] && [dict exists $::budget_view_dirs $macro]} {
    return [dict get $::budget_view_dirs $macro]/${macro}_$corner.lib
  }
  return build/$macro/abstract/${macro}_$corner.lib
}

# The cells' Liberty from the kit's flow platform, the copies that sign-off
# times with, so that repair works on the delays that sign off
proc cell_lib {corner} {
  return $::kit_platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
}

# Technology and cells as the kit's flow states them, whose via rules and
# pitches sign-off reads the layout with
proc read_kit_lefs {macros} {
  read_lef $::kit_platform/lef/sg13g2_tech.lef
  read_lef $::kit_platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

# Load Liberty for each corner; one corner needs no corner names
proc load_corners {corners macros} {
  set ::loaded_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [cell_lib $corner]
      foreach macro $macros {
        read_liberty -corner $corner [macro_lib $macro $corner]
      }
    }
  } else {
    read_liberty [cell_lib $corners]
    foreach macro $macros {
      read_liberty [macro_lib $macro $corners]
    }
  }
}

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire values of the kit's flow, with the capacitance scaled to each loaded
# corner as sign-off's extraction scales it. With one set of values at every
# corner, the global routes' estimate put the top's clock 0.14 ns late at fast
# against the extracted wires, and hold repair padded paths that met hold by
# far (release 1.4's BICM edge skids).
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc set_kit_rc {} {
  set in [open $::kit_platform/setRC.tcl]
  set lines [split [read $in] \n]
  close $in
  foreach corner $::loaded_corners {
    set corner_option [expr {[llength $::loaded_corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\M} $line]} continue
      if {[regexp {\-capacitance\s+(\S+)} $line -> capacitance]} {
        set scaled [expr {$capacitance * $::capacitance_scale($corner)}]
        regsub {\-capacitance\s+\S+} $line "-capacitance $scaled" line
      }
      eval $line $corner_option
    }
  }
}
set kit_rcx_rules $kit_platform/rcx_patterns.rules

# Extract the routed wires as sign-off does, from the layout's DEF in
# OpenROAD with the kit's rules and each corner's capacitance scale, and hand
# each loaded corner's parasitics to the timer. The router's own extraction
# keeps the stages' lowered via resistances and scales no corner, and read a
# long input path of the top 0.22 ns optimistic at slow. With nominal set,
# the given file gets the nominal parasitics too. Read the constraints again
# afterwards where port delays count from the registers' mean clock arrival,
# which the new wires move.
proc extract_for_timing {spef {nominal 0}} {
  set root [file rootname $spef]
  write_def $root.extract.def
  set corners $::loaded_corners
  if {$nominal} {
    set corners [lsort -unique [concat typ $corners]]
  }
  foreach corner $corners {
    exec env BLOCK=$::env(BLOCK) DESIGN=$::design CORNER=$corner DEF=$root.extract.def OUT=${root}_$corner.spef \
      openroad -exit -no_splash -no_init -threads 1 flow/lib/extract.tcl > ${root}_$corner.extract.log 2>@1
  }
  if {$nominal} {
    file copy -force ${root}_typ.spef $spef
  }
  if {[llength $::loaded_corners] > 1} {
    foreach corner $::loaded_corners {
      read_spef -corner $corner ${root}_$corner.spef
    }
  } else {
    read_spef ${root}_$::loaded_corners.spef
  }
}

# Cells that layout does not use: clock gates and bus holders come only from
# the RTL, latches are never wanted, and the kit's own flow bars the other two
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
