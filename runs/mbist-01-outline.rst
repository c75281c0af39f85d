mbist-01: the outlines of release 1.7 from its first synthesis
==============================================================

The memory test adds a controller to the partition and one to the top. Their
first synthesis (commit 1bdc33d, with the constraints of 396eb01) gave the
partition 14,274 cells and the top 11,544, against 13,114 and 10,234 in
release 1.6.1. At the floorplan, with the scan flops swapped in and the
SRAMs, the partition's cells take 723,508 um2, which filled release 1.4's
core of 1,116,858 um2 to 64.8% (finding MT-1; window 62.5 to 63.5%).

Controller size
---------------

The plan estimated about 500 cells a controller. Synthesized alone at
6.667 ns, the partition's controller is 1,117 cells (115 registers,
16,366 um2) and the top's 1,303 cells (117 registers, 17,604 um2). Without
the fail injection the partition's controller is 669 cells. The estimate
left out the compare of every read bit, 160 in the partition and 192 in the
top: an exclusive-or with the expected value, one with the injection's bit
select (the kit has no three-input exclusive-or) and a share of the
reduction, about four cells a bit. Nothing was added or cut for the size.

Outlines
--------

At 63% the partition takes 235 rows (888.3 um of core, 895.86 um of die
with its margins). The strips of both tops are then sized to 62% of their
free area at placement, which the floorplan check holds within half a
point. The notch edge of each top (strip, two channels and one partition)
must land on a row of that top, or the IFFT port buffers stand off their
pins (area-03), so each strip can only move by whole rows unless the
partition's height moves with it. One row of strip is about one point of
utilization at ``nfb_top`` and 1.1 points at the derivative. Placement of
each candidate:

============================= ============ ============ =====================
partition height, strips (um)  ``nfb_top``  derivative   result
============================= ============ ============ =====================
897.78, 246.94                67.0%                     1.6.1's strip
897.78, 254.50                63.0%                     over
897.78, 258.28                61.0%                     under
899.67, 256.39 and 395.97     61.9%        61.46%       derivative under
900.51, 255.55 and 395.13     62.8%        61.8%        top over
900.09, 255.97 and 395.55     62.4%        61.8%        both within
============================= ============ ============ =====================

The partition is therefore 1,300 x 900.09 um (1,170,117 um2, 4.23 um over
its rows and margins), ``nfb_top``'s box 3,980 x 2,196.06 um (8,740,319 um2,
L 6.206 mm2) and the derivative's 2,640 x 3,295.64 um (8,700,490 um2, L
6.166 mm2). All lie within the specification's goals (1,175,200 um2,
8,771,920 um2, 2,640 x 3,322.7 um and an L of 7 mm2). The project's own
area goals in ``signoff/``, which held release 1.4's outlines, now hold
these. The IFFT port buffers stand within 21.0 um (``nfb_top``) and 16.9 um
(derivative) of their pins, against 25 um. The derivative's starting
utilization, listed in release 1.6.1 at 61.46%, is met, and its row in
``signoff/pending`` is gone.

Routing the BIST pins
---------------------

The wrappers now connect every BIST pin. They lie between the functional
pins along each macro's pin edge, 0.5 to 1.5 um from their functional
twins. The partition's first layout at this outline routed with no router
violation and no unrouted net, setup +0.451 and hold +0.055 ns at the
flow's routed stage, and so did both tops. On the final layouts every BIST
pin is on a routed net: 390 pins on 128 nets in the partition, 426 on 132
in ``nfb_top`` and 426 on 125 in the derivative. This routing of the full
layouts is the trial of the macros' pin access.

Not checked here: the extra DRC rules, which the project's decks leave out
as before.
