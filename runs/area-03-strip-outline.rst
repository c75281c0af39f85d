area-03: the top's strip at 62%, and its congestion
====================================================

The top's starting utilization is that of the floorplan check at placement:
the placed cells, spares aside, over the strip's free area (the strip less
its SRAMs and their halos). Release 1.3 places 0.310 mm2 of cells in the
1.2 strip of 260 um, whose free area is 0.549 mm2, so it stands at 56.5%.
The three SRAMs with their halos take 485,923 um2 of the strip whatever its
height above 201.34 um. At 62% the free area is 0.310 / 0.62 = 0.500 mm2,
and the strip (500,185 + 485,923) / 3,980 = 247.8 um. The die follows as
strip, two channels of 40 um, one partition and the neighbour's 960 um:
3,980 x 2,161 um, an L of 6.07 mm2 against 6.238.

Each build below ran the top from synthesis to the routed layout in a
worktree of its own, with 8 threads. A new partition abstract changes the
top's synthesis, since it times against the partition's arcs: with the
area-02 abstracts the top synthesized to 10,199 or 10,203 instances against
10,603 in 1.3, 369 fewer of them ``sg13g2_inv_1``. Timing is sign-off's
slack check where it ran, otherwise the flow's own routed figure, which was
within 1 ps of sign-off's in the runs that had both.

The notch edge against the top's rows
-------------------------------------

The first build, with the 873.18 um partition and a 247.8 um strip, met
timing (+0.807 ns setup, +0.096 ns hold at sign-off) but failed the
floorplan check's port buffers:

::

  check: port_buffers FAIL  258 ports meet one buffer within 26.23 um (at most 25.0) ...
    wrong 6: {ifft_first 26.23 um} {ifft_iq[0] 25.75 um} {ifft_iq[1] 25.27 um} ...

The IFFT pins sit on the notch's south edge, and their buffers stand in the
rows below it. The top's rows start 3.78 um above the die's south edge on a
3.78 um pitch, and the highest row under the notch ends 3.78 um plus the
notch edge's offset from that grid below the notch. In 1.3 the offset was
0.38 um (24.79 um of reach). At a notch edge of 1,200.98 um it was 2.72 um,
and the rows of 52 buffers stood 2.3 um further down. Keeping the edge
within 0.5 um above a row needs strip plus partition to be 1,122.04 to
1,122.54 um. With the 873.18 um partition the strip would be 248.86 um
(61.0%, outside the half point), so the partition took 1.92 um more
(875.1 um, area-02) and the strip 247.2 um, 0.26 um off the grid. The
buffers then reached 20.37 um.

Congestion over the pilot map's SRAM
------------------------------------

That build (partition 875.1 um, strip 247.2 um) routed without violations
but missed the release's setup bar at the routed stage:

::

  stage drt: ... setup_wns_ns 0.076 ... eco_setup_before_ns -0.042 eco_hold_before_ns 0.097

The worst paths ran from ``u_preamble.queue_read`` to
``u_preamble.label_cell`` along the 46 um band above the pilot map's SRAM,
through weak gates on long Metal3 wires (an ``sg13g2_nand4_1`` into
0.112 pF at 1.999 ns of slew, from x = 1,728 to 2,144 um). Global routing
had them at +0.616 ns. The congestion report placed almost all of the
overflow of adjusted capacity over that SRAM (x = 1,720 to 2,504 um), in
the strip's band and the channel above it, in the horizontal direction:

=========================================  =========  =========  ============
build (top, routed)                        edges      tracks     where
=========================================  =========  =========  ============
1.3, strip 260 um                          606        630        spread
strip 247.8 um, partition 873.18 um        739        970        over pilot
strip 247.2 um, partition 875.1 um         1,529      2,284      over pilot
=========================================  =========  =========  ============

The band above the SRAMs lost 13 um (22% of its horizontal tracks), and it
carries the preamble's traffic from the west end to the rest of the strip,
the pilot map's capture registers and ``u_slice2``'s 126 pin nets, whose
pins lie at x = 1,780 to 2,200 um. Three changes aimed at the band, judged
at global routing:

===========================================  ======  ======  =====================
build (strip 247.2 um, partition 875.1 um)   edges   tracks  setup, routed (ns)
===========================================  ======  ======  =====================
as above                                     1,529   2,284   +0.076 (flow)
target density 0.72 in place of 0.65         1,429   1,796   +0.095 (sign-off)
band over the pilot SRAM capped at 45%       1,851   4,059   not routed
routability-driven global placement          1,529   2,284   same layout as above
===========================================  ======  ======  =====================

The higher target density packed the band more (60.3% of its area against
51.7%). The cap emptied the band, the pilot map's capture registers moved
away from their pins, and the overflow doubled, which shows that the band
is congested by wires passing through, not by its own cells. The
routability mode left the layout as it was. None of them kept +0.10 ns with
margin. area-04 moves the SRAM.

Hold margin
-----------

The top repairs hold to +0.1 ns at the tree and global routes. A build at
0.05 ns (strip 247.8 um) took 230 hold buffers against 174, and left flat
timing's hold at +0.059 ns against +0.067 ns, so the margin stays. Flat
timing is the worst for hold, because its port budgets count from a
register near the mean arrival of every register in the chip, and the
partitions' registers are clocked about 0.05 ns earlier than the top's at
fast (mean 0.946 to 0.972 ns against 1.002 ns): in that build the input
``bicm_l1_cell[1]`` counted from 0.918 ns, against a top mean of 1.002 ns.

Results
-------

=====================================  ================  ================  ================
figure                                 1.3               247.8 um strip    247.2 um strip
=====================================  ================  ================  ================
partition                              904 um            873.18 um         875.1 um
die (um)                               3,980 x 2,204     3,980 x 2,161.0   3,980 x 2,162.3
L (mm2)                                6.238             6.066             6.072
strip utilization at placement         56.5%             61.6%             62.1%
instances at placement                 14,803            14,448            14,605
standard cells at finish (um2)         335,849           333,559           337,569
hold buffers                           297               174               664
wire length (um)                       1,838,463         1,863,707         1,909,152
global routing, edges over capacity    606               739               1,529
setup / hold, routed (ns)              +0.625 / +0.105   +0.807 / +0.096   +0.076 / +0.132
port buffer reach (um)                 24.79             26.23 (fails)     20.37
=====================================  ================  ================  ================

1.3's figures are from its release; the others from the builds above (the
247.2 um figures from the flow's routed stage, after its ECO, whose hold
repair added 326 of the 664 hold buffers; area-05). The top's
power was not measured for these builds, since sign-off counts the
partitions' power into the top only from a whole sign-off run of the
partition; area-04 gives it for the kept layout.

Not run: other channel widths, which would move the notch edge too, and
strips between 247.2 and 247.8 um.
