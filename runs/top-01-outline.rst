top-01-outline: the L's outline and the channels
================================================

This run proved the top's floorplan, grid and placement scripts before the top's
RTL was complete. It used a trial netlist of the top with the right ports and
SRAMs, and an abstract of the partition at its planned size (1.30 x 0.96 mm,
pins on the south edge, 1.5 ns at every pin). Its timing is no figure of the
design: the trial netlist read an SRAM straight into a multiplier.

Cause
-----

The first floorplan rounded the L's outline up to whole sites and rows, so that
the core reached the partitions on the north and east edges. The die then grew
to 3980.16 x 2332.26 um and covered a band of the IFFT neighbour's box 2.14 um
high. Placement also left logic in the channels, although they were under soft
blockages: the placer pulled the scheduler's and merge's gates towards the
partitions' pins, and the legalizer may leave a cell under a soft blockage.

::

  check: notch        FAIL  neighbour box 1340.0 1370.0 3980.0 2330.0 um; inside it: die ifft_first {ifft_iq[0]} ...
  check: pins         FAIL  ... wrong: {ifft_first at (2623.10, 1370.14)} ...
  check: channels     FAIL  gaps 40.00 um of at most 40.0; wrong: ; logic outside the strip: 75 {_07149_ (sg13g2_nand4_1)} ...

Fix
---

The outline is now exactly the L that the partitions and channels give, and the
partitions are placed through the database, since they reach past the core,
which is cut back to whole sites and rows. The channels are blocked outright
while the logic is placed and legalized, and opened to repeaters (soft
blockages) before repair. Logic that a repair still leaves there is moved back
to the strip's top row before the next legalization.

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
die (um)                    3980.16 x   3980.00 x
                            2332.26     2330.00
L area (mm2)                6.748       6.739
logic cells in channels     75          0
floorplan check             5 of 8      8 of 8
==========================  ==========  ==========

Not checked: timing of the real design, which the later runs give.
