# Derivative top level settings

# The derivative lays out nfb_top with the first product's settings, but for these
source flow/nfb_top/setup.tcl

# Floorplan: the IFFT neighbour's 1,320 x 1,920 um box in the north-west
# corner, two partitions in a row above the strip and two stacked in the arm
# east of the notch. The bottom row's east partition and the arm's two share
# one orientation, so that their TopMetal1 straps line up.
set neighbour_corner north-west
set neighbour_size {1320.0 1920.0}
set partition_slots {
  u_slice1 {0 0 R0}
  u_slice2 {1 0 R0}
  u_slice3 {1 1 R0}
  u_slice0 {1 2 R0}
}

# The strip holds 0.558 mm2 beside its SRAMs and their halos, at the
# starting utilization of 62% for the 0.345 mm2 of cells that the floorplan
# check counts at placement: the strip's logic and the channels' repeaters
# and waypoints (nw-01). With the partition's 900.09 um and two channels, the
# notch edge lies exactly on a row.
set strip_height 395.55

# Floorplan: the preamble buffers at the strip's west end and the pilot map
# beside them, leaving the 216.5 um at the east end of the south edge for the
# register port, scan, clock and reset pins. With the pilot map at the east
# end and the pins between the SRAMs, the register port's logic straddled the
# pilot map and no spare group could stand within 40 um of its centre.
set preamble_x 20.0
set pilot_x 1629.0

# Floorplan: the IFFT pins on the notch's south edge, ending this far west
# of its inner corner, where the channel between the bottom row's partitions
# meets the notch
set ifft_channel {u_slice1 u_slice2}
set ifft_corner_gap 24.0

# Placement: waypoint buffers in the channels below the given partitions on
# each net of its own that an arm partition sends across others, spread over
# the given span of x so that the wires take TopMetal1's tracks between the
# straps. The upper arm's nets run straight down over the lower arm and
# the bottom row's east partition, the lower arm's west in the channel under
# the notch and down over the bottom row's west partition. Shared nets, such
# as the configuration bus, keep one trunk each over the east side.
set partition_waypoints {
  u_slice0 {{u_slice3 u_slice2} 1400.0 2600.0}
  u_slice3 {{u_slice3 u_slice1} 300.0 1260.0}
}
set partition_waypoint_buffer sg13g2_buf_8

# Placement: the arm's nets to and from the scan ports at the east end of
# the south edge run straight down below their pins, over the partitions
# beneath, and not round the spread. The upper arm's scan legs came to 5.9 mm
# round the spread and missed their budget (nw-04); the lower arm's went west
# under the notch and back.
set partition_port_waypoints {
  u_slice0 {u_slice3 u_slice2}
  u_slice3 {u_slice2}
}

# Grid: the channel straps 7 um east of the bottom row's channel centre, in
# the 20 um between the notch and the arm
set channel_strap_shift 7.0

# Clock tree: the arm's deeper tree leads the SRAMs by 2.8 ns at the tree
# stage, and the SRAM inputs missed by 0.09 ns at the global routes while the
# reads kept 1.91 ns. Delaying the SRAM branch to a 1.8 ns lead moves 1.0 ns
# from the reads to the inputs.
set sram_clock_lead 1.8

# Clock tree: the clock may cross partitions on TopMetal1 between their
# straps, so that the arm's clock pins are reached straight and not through
# the 20 um beside the notch, which the tree's estimate cannot see
set clock_layers Metal3-TopMetal1

# Routing trials may give the waypoints another plan, in a build folder of
# their own (runs/nw-02)
if {[info exists ::env(TRIAL_WAYPOINTS)]} {
  set partition_waypoints $::env(TRIAL_WAYPOINTS)
}
