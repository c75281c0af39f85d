nw-06: the second BICM skid before each partition (not done)
=============================================================

The plan's data flow has two skid registers on each BICM stream: one at the
west edge and one before the partition (``g_stream[s].u_slice_skid``). Both
stand at the strip's west end, so the leg from the second skid to an arm
partition is the long one. This record tried to place each partition's
second skid below that partition's BICM pins. It could not be done in the
channels that the derivative has, and the item stays open. The flow is as
it was before the attempt.

The skid and its room
---------------------

A skid is 35 registers (16 output and 16 spare data bits, their valid bits,
and ``in_ready``). Its own logic, the cells that feed only its registers to
four gates back, adds 42 to 49 cells. That is about 1,000 um of row. Below
an arm partition's pins it can only stand in the channel beneath. Between
the partitions' 10 um halos the channel has four rows, of which the pin
repeaters take the top one. The channel below ``u_slice0`` holds 5,276 um
of row, and the placed layout already puts 2,028 um of cells there, most of
them near the pins: 123 pin repeaters and 63 length repeaters. The channel
below ``u_slice3`` also takes 117 of the upper arm's waypoints and 103
length repeaters.

Attempts
--------

Each attempt placed the skid's registers and own logic in the free slots
nearest a point 24 um below the middle of the partition's BICM pins, and
held them through the next global placement. After the first placement the
lower arm's skid stood at x = 265 to 351 um, beside the BICM pins, and was
moved to x = 1,715 to 1,941 um, y = 1,308 to 1,315 um.

==================================================== ================= =================================
attempt                                              setup at place    what failed
==================================================== ================= =================================
skid held, then freed with the channels closed       --                the legalizer moved the lower
                                                                       arm's skid 400 um west, into the
                                                                       gap between the bottom row's
                                                                       partitions
freed after the repeaters and waypoints; the         -8.21 ns          repair rebuilt the skid's
flow's channel rule pulls other logic into the                         multiplexers and the rule pulled
strip                                                                  them into the strip: the select
                                                                       net ran from the channel to 16
                                                                       cells in the strip and back
logic within 300 um of the pins left in place and    -3.57 ns          the edge skid drove 2 mm of
gathered again after each repair                                       unrepeated wire (0.74 pF), since
                                                                       the skid's legs got no length
                                                                       repeaters
the skid's legs repeated like the partitions'        -5.74 ns          the legalizer after the length
wires                                                                  repair moved 23 of the lower
                                                                       arm's 35 registers up to 520 um
                                                                       from the pins
==================================================== ================= =================================

The last attempt traced the registers after each step: all 35 stood within
300 um of the pins until the length repair, 5 after it were outside, and
23 after the legalization that followed. The rows near the pins were full
of the repeaters that the same step had put there.

What would make it possible
---------------------------

A skid needs rows that the pin repeaters and waypoints do not take, about
1,000 um of them within 300 um of the pins. A wider channel below each arm
partition would give them. That changes the outline, which the
derivative's area goal fixes. A skid register inside the partition would
also give them, but that changes the partition, which this release keeps.
The budget views (nw-05) now make the top's repair hold each BICM and
configuration input to the partition's late budget. The latest arm input in
flat timing is now ``u_slice3``'s ``cfg_in`` at 4.607 ns of 5.167 ns (1.6:
4.991 ns), and its ``bicm_in`` comes at 4.057 ns, so the long leg keeps
within the budget.

The floorplan check has no skid target, since no skid is placed, and
``make floorplan-faults`` has no skid fault.
