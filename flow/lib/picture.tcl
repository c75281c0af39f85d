# Picture of a stage's DEF

# Read the views and the layout
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $macros
read_def $::env(DEF)

# Draw the whole die
save_image -width 2000 $::env(IMAGE)
