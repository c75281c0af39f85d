antenna-01-partition-edges: antenna ratios across the partitions' edges
=======================================================================

The partition's abstract gives the top's router antenna areas for its pins,
and ``route.tcl`` puts a diode at each partition input and at each gate that a
partition drives (492 in all). Neither sign-off nor the kit's antenna deck
judges these nets as a whole: the kit's deck sets a net's diode flag once,
from all its layers, so a driver that only a higher metal joins protects the
lower metals too. The stricter copy of the deck from the closing notes sets
each layer's ratio to 0 only where a diode is joined up to that layer, and so
shows the ratios of the nets that cross a partition's edge. In top-08 it was
stopped after an hour, twice, without a result.

Running the deck
----------------

``make antenna-edges BLOCK=nfb_top`` derives the stricter deck from the kit's
``antenna.drc`` at run time (``scripts/antenna_edges.sh``, by the notes' sed
edits, each of which it checks), runs it on ``$(BUILD)/final.gds`` and names
the cell and nets of every violation (``scripts/antenna_edges.py``), inside the
partitions too. The target fails on any violation above a rule's limit times
``ANTENNA_ALLOW`` (1.0 by default; the closing notes let a metal ratio of 220
stand against 200), on a run past ``ANTENNA_MINUTES`` (60 by default), and on a
deck that stops without its report.

The deck now finishes in about half an hour. On the top's GDS it read the
layers in 20 s and derived them in 71 s, and spent 9 s in Ant.a. The time
goes to the thirteen net evaluations, one for each metal and via layer, each
of which extracts every net up to that layer again:

====================================================  ==========
step                                                  time (s)
====================================================  ==========
reading and deriving layers                           95
Ant.a and Ant.c                                       9
net evaluations, Metal1 to TopMetal2 (13)             1,240
table of ratios and diode flags                       136
cumulative rules Ant.b, Ant.d, Ant.e, Ant.f           203
Ant.g, Ant.h, Ant.i                                   39
whole run (wall clock)                                1,728
====================================================  ==========

The run used 93% of one core, at a peak of 2.3 GB, although it was given
four threads: the net evaluations do not use them. The earlier runs' 18
minutes of derivation were not seen again, and their cause was not found.
A deck cut down to the partitions' nets was therefore not needed.

Results
-------

========================================================  ========  ==========
layout                                                    time (s)  violations
========================================================  ========  ==========
top's final GDS before top-10-outline                     1,728     0
top-10-outline's GDS                                      1,855     0
the same without the 492 diodes at the partitions' pins   1,886     0
one ``sg13g2_inv_1`` with a 2,000 um2 Metal2 plate        8         1 (8,631)
========================================================  ========  ==========

No net of the top breaks a metal or via ratio, including the nets into the
partitions, so no fix was needed in ``route.tcl``. They stay below the limits
without the partition diodes too, where each partition pin's stub runs only to
its repeater in the 40 um channel.

The last row shows that the check fails where it should::

  antenna: FAIL u_inv (sg13g2_inv_1) at (0.72, 0.96), nets plate: Ant.b_Metal2 8631.0 of 200.0; ...
  antenna: 0 passed, 1 failed

and a run given one minute ended with ``antenna: the deck did not finish
within 1 minutes`` and a failed target.

To see that the deck joins the top's wires to the partition's gates, it was
also run on a 200 x 220 um window over ``u_slice2``'s south edge, and on the
same window of the partition alone, with every gate's ratios written out. Of
the 49 partition gates in the window, 9 read higher ratios in the top and 40
lower ones. The highest were the partition's clock input buffers
(``clock_delay_0``, ``sram_clock_root``), whose cumulative metal ratio went
from 4.8 to 8.0 alone to 25.2 to 27.7 with the top's wiring of ``clk``,
against the limit of 200.

Not checked: the partition's own nets alone, which its own sign-off covers,
and gates outside the window above, whose ratios the full runs give only as
below the limits. The target is not part of ``make test``, since it takes half
an hour on one core.
