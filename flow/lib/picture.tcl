# Picture of a stage's DEF

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $macros
read_def $::env(DEF)

save_image -width 2000 $::env(IMAGE)
