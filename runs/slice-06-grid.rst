slice-06-grid: TopMetal1 strap pitch for the static drop
========================================================

This run rebuilt the slice (RTL commit f33355f) after the TopMetal1 straps
were drawn every 50.4 um in place of 75.6 um, and held it to sign-off's
timing, electrical, clock, layout, DRC and LVS checks.

Cause
-----

Sign-off's drop check needs the workload's activity, which is not there yet,
so the drop was estimated in the router's session at the typical corner with
every input toggling in a tenth of the cycles (68 mW). The partition's share of
the drop is 1.5% on each rail. With straps every 75.6 um, VDD dropped 1.16% at
worst, in the rows of the pocket between the south SRAMs (x 864 um, y 98 um),
which the straps feed only from the west of the south-east SRAM's halo:

::

  Net              : VDD
  Worstcase IR drop: 1.39e-02 V
  Percentage drop  : 1.16 %

Fix
---

The straps are now drawn every 50.4 um (``strap_pitch`` in the settings),
which takes 8.7% of TopMetal1 instead of 5.8% and still leaves the level above
most of its tracks across the partition.

==============================  ==========  ==========
figure                          75.6 um     50.4 um
==============================  ==========  ==========
VDD drop, estimate (%)          1.16        0.25
VSS drop, estimate (%)          0.46        0.62
flow WNS, finish (ns)           +0.432      +0.437
flow hold, finish (ns)          +0.124      +0.125
sign-off setup slack (ns)       +0.467      +0.504
sign-off hold slack (ns)        +0.138      +0.144
router violations               0           0
==============================  ==========  ==========

Sign-off passed slack (39 items), electrical (19), clocks (10), placement (3),
grid (7), macros (7), antenna (1), routing (6), DRC (3) and LVS (10) on this
layout, the SRAMs as black boxes and without the kit's extra rules or density.
The shift mode has +5.380 ns of setup and +0.125 ns of hold. Not checked:
sign-off's own drop and power, which wait for the workload.
