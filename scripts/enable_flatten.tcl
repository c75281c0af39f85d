# Flatten one version of a unit for the miter

yosys -import

# Read the macros as boxes
foreach library $::env(LIBERTY) {
  read_liberty -lib $library
}

# Elaborate with the boxed modules left as instances
set box_options {}
foreach module $::env(BOXES) {
  lappend box_options --blackboxed-module $module
}
read_slang {*}$::env(RTL_FILES) --top $::env(TOP) {*}$box_options
hierarchy -top $::env(TOP)
yosys proc
chformal -remove
flatten
opt_clean

# Turn every box into ports, so that both versions share its outputs
expose -evert t:RM_IHPSG13_* {*}[lmap module $::env(BOXES) { string cat t:$module }]
yosys rename $::env(TOP) $::env(NAME)
write_rtlil $::env(OUTPUT).il
write_json -compat-int $::env(OUTPUT).json
