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

# The strip holds 0.499 mm2 beside its SRAMs and their halos, for release
# 1.5's 0.3096 mm2 of placed logic at the starting utilization of 62%
set strip_height 373.19

# Floorplan: the preamble buffers at the strip's west end and the pilot map
# at its east end, leaving 216 um of the south edge for the register port
# and scan pins
set preamble_x 20.0
set pilot_x 1844.8

# Floorplan: the IFFT pins on the notch's south edge, ending this far west
# of its inner corner, above the channel between the bottom row's partitions
set ifft_channel {u_slice1 u_slice2}
set ifft_corner_gap 4.8

# Grid: the channel straps 10 um east of the bottom row's channel centre, in
# the 20 um between the notch and the arm
set channel_strap_shift 10.0
