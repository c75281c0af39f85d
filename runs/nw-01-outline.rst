nw-01: the derivative's outline, arm wiring and clock
=====================================================

The derivative ``nfb_top_nw`` lays out ``nfb_top``'s netlist in a 2,640 um
wide L with the IFFT neighbour in the north-west corner (plan, section
Derivative outline). Its first builds used the first product's stages as
they were, with the north-west notch, the arm of two partitions and the
strip sized from release 1.5's placed logic. Each step below was judged at
placement and global route before the next. All builds at ``THREADS=8``.

Strip height
------------

Release 1.5's 0.3096 mm2 of placed cells at 62% gave a strip of 373.19 um.
The floorplan check counts every cell placed at the placement stage, those
in the channels included, and the derivative places more there: 62.8% at
373.19 um, then 64.3% once the arm's nets had their waypoints (478
``buf_8``, 11,275 um2, and longer repeated wires). The strip is now sized
from the derivative's own placement, 0.3252 mm2 at 62%, which gives
382.74 um. The last build placed 61.5%, inside the half point.

The arm's nets
--------------

The first global route stopped with congestion (GRT-0116). The router's
report put 426% of demand near (1,339.2, 2,160.0) um and 240 nets across
the 20 um gap beside the notch, with 84 tracks there:

.. code-block:: text

   [WARNING GRT-1285] 240 nets must cross the edge of the area from (0.0, 1332.0)
   to (1346.4, 2196.0) um, but at these settings the router counts 84 tracks
   across it, so the route can't finish. Macros there: u_slice3.

The wire-length repair had put repeaters on ``u_slice0``'s long nets where
the straight wire ran over ``u_slice3``, and the legalizer moved 116 of them
into the gap, the nearest rows. The wires followed their repeaters down the
gap. One waypoint per net in the channel below ``u_slice3`` moved the jam to
the channel between the bottom row's partitions (361 nets, 196 tracks), since
the leg from the waypoint to the strip could take that channel as cheaply as
TopMetal1. Two waypoints per net, one in each channel that the net crosses,
leave only the straight leg over each partition. ``u_slice3``'s nets take
theirs west in the channel under the notch and down over ``u_slice1``:

================================== ============ ============ ============
build                              overflow     setup at     strip at
                                                global route placement
================================== ============ ============ ============
repeaters by wire length only      stopped      --           62.8%
one waypoint a net                 stopped      --           63.1%
two waypoints a net                0            -0.087 ns    64.3%
================================== ============ ============ ============

Legalized together with the pin repeaters, 63 of the 478 waypoints went up
to 600 um down the channel between the bottom row's partitions, and their
wires with them. The waypoints now take the free row slot nearest their place
in their channel, after the pin repeaters are legalized. Before that change
the IFFT port buffers, legalized in the same crowd, also stood 330 to 550 um
up the gap, against the floorplan check's 25 um.

SRAM lead and the arm's clock
-----------------------------

With the nets routed, the worst path at the global routes was an SRAM input,
``u_preamble.fetch_stage[0]`` into ``A_MEN`` of the preamble's first SRAM,
at -0.087 ns. The register tree stood 3.64 ns after the clock pin and the
SRAMs 0.61 ns: a lead of 3.0 ns, while the reads kept 1.91 ns. The tree
stage asked a lead of at most 1.8 ns, by delay buffers on the SRAM branch.
It reported 1.75 ns, but the global routes read 2.39 ns and the SRAM input
-0.246 ns. The tree's placement estimate draws straight wires to the arm's
clock pins, while the clock, on Metal3 to Metal5, could reach them only
through the gap beside the notch. With the clock allowed on TopMetal1 between
the partitions' straps, the tree stage's estimate holds:

============================== ========== ========== ========== ==========
build                          lead at    lead at    setup at   worst at
                               the tree   global     global     global
                               (ns)       route (ns) route (ns) route
============================== ========== ========== ========== ==========
tree as built                  2.79       3.0        -0.087     SRAM input
lead at most 1.8 ns            1.75       2.39       -0.246     SRAM input
and clock on TopMetal1         1.74       1.66       -0.022     mapper
and waypoints in free slots    1.74       1.66       +0.101     mapper
============================== ========== ========== ========== ==========

Routed, the last build came to +0.527 ns of setup and +0.104 ns of hold on
the flow's extraction, with no router violation and no ECO. Its first full
sign-off run passed every check but two: the die area goal, which still held
an earlier outline (2,640 x 3,248.29 um, now 3,257.84 um), and the run
record. The early-input pass on the extracted wires found the earliest
partition input at 0.382 ns after the mean and added nothing.

The top's hold repair of speed-06 then came into both tops' stages; the
release record gives the derivative's figures with it.

Not done
--------

Both BICM skid registers of each stream stand at the strip's west end, as
the placer put them, so the leg from the second skid to an arm partition is
the long one (up to 6.1 mm of wire with the waypoints' detour, +0.95 ns at
the pin). No skid was moved toward the arm, since the budget holds.
