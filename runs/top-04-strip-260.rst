top-04-strip-260: the strip sized from synthesis
================================================

The strip was sized again from the top's first synthesis: 0.32 mm2 of placed
logic at about 62% needs 0.52 mm2 beside the three SRAMs and their halos, so the
strip is 260 um high. The L shrinks from 6.739 to 6.460 mm2 and its bounding box
is 3.98 x 2.26 mm. The BICM pins then need both Metal3 and Metal5 on the strip's
west edge, since Metal3 alone has too few places above the preamble SRAMs.

The first try failed its floorplan check: a repair at global routing had left
one rebuilt gate in a channel, and the diodes at the partitions' pins gave one
buffer a fanout of 9. Logic is now pulled back into the strip after every
repair, and the loads are repaired once the diodes are in.

=========================  =============  =============
figure                     strip 330 um   strip 260 um
=========================  =============  =============
L area (mm2)               6.739          6.460
strip utilization, place   37.4%          56.7%
setup WNS, place (ns)      0.365          0.367
setup TNS, place (ns)      0.000          0.000
setup WNS, finish (ns)     0.851          1.232
hold WNS, finish (ns)      0.069          0.061
global route overflow      0              0
router violations          0              0
=========================  =============  =============

::

  stage place: cell_area_um2 5753658 utilization_pct 64.1 instances 16333 setup_wns_ns 0.367 setup_tns_ns 0.000 hold_wns_ns -0.437 ...
  stage drt: ... router_violations 0 ...
  check_floorplan_top: 8 passed, 0 failed

Worst paths at placement, slow corner, 5% derates and 0.23 ns uncertainty,
ideal clocks:

=============================================  ========
path                                           slack ns
=============================================  ========
pilot map SRAM read to its capture register    0.367
preamble buffer SRAM read to its capture reg.  0.37
bicm_l1_cell[15] to the preamble's counter     0.810
register access to the read-data register      1.019
u_slice0 scan_out to scan_out[0]               1.104
u_slice0 cell_iq[39] to the merge              2.215
scheduler request to u_slice0                  3.100
=============================================  ========

The request to u_slice0 crosses u_slice1 unbuffered on a single 1 mm wire
(0.55 pF), which a real abstract's pin limits may not allow. Not checked: flat
timing through the partitions, IR drop and DRC. Figures rest on the partition's
planned abstract and are estimates.
