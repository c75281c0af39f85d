# Slice floorplan

# Die and core on the track grid
set core_box [list [lindex $core_margin 2] [lindex $core_margin 0] \
  [expr {$die_width - [lindex $core_margin 3]}] [expr {$die_height - [lindex $core_margin 1]}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
make_kit_tracks
set_routing_layers -signal $signal_layers

# Find the SRAMs and the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set srams [macro_instances]
if {[llength $srams] != 5} {
  error "expected five SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Place three SRAMs along the north edge with their pins facing south
set north_y [expr {$core_top - $sram_height}]
set north_step [expr {floor(($core_right - $core_left - $sram_width) / 2.0 / 0.48) * 0.48}]
foreach sram [lrange $srams 0 2] index {0 1 2} {
  set x [expr {$core_left + $index * $north_step}]
  place_macro -macro_name $sram -location [list $x $north_y] -orientation R0 -exact
}

# Place two SRAMs in the south corners, mirrored so that their pins face north
set south_east_x [expr {$core_left + 2 * $north_step}]
place_macro -macro_name [lindex $srams 3] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $srams 4] -location [list $south_east_x $core_bottom] -orientation MX -exact
foreach sram $srams {
  [$block findInst $sram] setPlacementStatus FIRM
}

# Keep the rows clear of the SRAMs and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Block the narrow channels between the north SRAMs, which logic could not route out of
foreach index {0 1} {
  set left [expr {$core_left + $index * $north_step + $sram_width}]
  set right [expr {$core_left + ($index + 1) * $north_step}]
  create_blockage -region [list $left [expr {$north_y - $sram_halo}] $right $core_top]
}

# Pins: every signal on the south edge between the south SRAMs, by interface
set groups [list \
  [get_ports {scan_in[*] scan_en scan_mode}] \
  [get_ports {bicm_valid bicm_ready bicm_cell[*]}] \
  [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*]}] \
  [get_ports {clk rst_n}] \
  [get_ports {req_first req_lanes[*] slice_ready}] \
  [get_ports {cell_valid[*] cell_iq[*]}] \
  [get_ports {scan_out[*]}]]
set pins {}
foreach group $groups {
  lappend pins {*}[lsort -dictionary [lmap port $group {get_full_name $port}]]
}
if {[llength $pins] != [llength [get_ports *]]} {
  error "pin groups hold [llength $pins] of [llength [get_ports *]] ports"
}
set pins_left [expr {$core_left + $sram_width + $sram_halo}]
set pins_right [expr {$south_east_x - $sram_halo}]
set pin_pitch [expr {floor(($pins_right - $pins_left) / [llength $pins] / 0.48) * 0.48}]
set x [expr {round(($pins_left + $pins_right - ([llength $pins] - 1) * $pin_pitch) / 2.0 / 0.48) * 0.48}]
set index 0
foreach pin $pins {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
  incr index
}
puts "floorplan: [llength $pins] pins at a pitch of $pin_pitch um"

# Swap the registers for scan flops ahead of the grid
scan_swap $scan_enable $scan_plain
