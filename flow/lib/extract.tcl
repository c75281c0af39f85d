# Parasitics of the final layout at one corner

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set corner $::env(CORNER)
source flow/lib/kit.tcl
source flow/$layout/setup.tcl

# Read the final layout from its DEF, since OpenROAD cannot read the router's
# database. A fresh read keeps the technology LEF's via resistances, which the
# flow's set_layer_rc lowers tenfold in the stages' databases.
read_kit_lefs $macros
read_def $::env(DEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extraction: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

# Extract with the kit's rules, which hold the nominal model only, and scale
# the capacitance to the corner as sign-off does: 12% up at slow and down at fast
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
write_spef $::env(OUT)
puts "extraction: wrote $::env(OUT) at $corner, capacitance times $capacitance_scale($corner)"
