# Picture of a stage's DEF

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $macros
read_def $::env(DEF)

# Draw cells and pins without the grid's vias, whose many cuts hide the logic
gui::set_display_controls "Layers/*Via*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 2000 $::env(IMAGE)
