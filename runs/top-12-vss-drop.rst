top-12-vss-drop: the row under the notch
========================================

On the release-1.0 layout the top's worst static drop was 0.32% on ``VSS``,
three times that of ``VDD`` (0.10%). Sign-off's ``ir`` check gave::

  drop/VDD pass 0.096667 % (at most 1), 1.16 mV at _18624_ (1698.24, 196.14)
  drop/VSS pass 0.32425 % (at most 1), 3.89 mV at input4617 (2689.14, 1243.31)

All 552 ``VSS`` nodes over 2 mV lay in the top row of the east arm, just
under the notch's south edge, where the IFFT port buffers stand.

Cause
-----

The drop along that row's ``VSS`` rail (y = 1243.62 um) rose steadily from
0.23 mV at x = 1,339 um to 3.89 mV at x = 2,688 um, and stayed flat from there
to the east edge, so the rail was fed from its west end alone. In the final
DEF it was the only row edge of 933 without a followpin rail. The grid drew
``VSS`` on Metal1 at 1243.62 um only from x = 1,310.4 to 1,339.78 um, under
the upper arm, where one TopMetal1 strap lands on it. Across the east arm the
row's cells were joined only by their own abutting rails, and the ``VSS``
TopMetal1 straps there end on the rail two rows down (1236.06 um). The
``VDD`` rail between them (1239.84 um) has its own via stacks and a TopMetal2
``VDD`` strap over it, so ``VDD`` saw 0.12 mV at worst in that row.

The row is ``ROW_327_2``, 1239.84 to 1243.62 um, 0.38 um short of the notch
at 1244.0 um. The floorplan puts the core's edge under the notch a row lower,
at 1240.22 um, but the rows were generated with this one whole, and the grid,
which keeps to the core, left its top edge bare.

Fix
---

Two fixes were tried. The first kept the row and fed its rail in the grid
script: a 0.3 um Metal1 rail along the row's top edge, joined on Metal2 to
the rail two rows down at each of the 35 TopMetal1 straps there, through a
two-cut via of its own, since the grid's own via gave 140 router violations
against the notch. It brought the worst ``VSS`` drop to 0.095% (1.14 mV) with
the router clean, but its jumpers moved the whole placement, and the strip's
utilization came to 62.48% against the check's 62.5%.

The fix kept is in the floorplan: ``flow/nfb_top/floorplan.tcl`` cuts back
every row that reaches past the core under the notch to the part inside the
upper arm (``ROW_327_2`` keeps 60 sites, x = 1,310.4 to 1,339.2 um), so no
cell stands on a rail that the grid leaves out. The floorplan log reads::

  floorplan: row ROW_327_2 cut back to 60 sites under the notch

The IFFT port buffers now stand one row lower, 3.78 um further from their
pins.

Results
-------

"Before" is release-1.0 (commit ``8bfaf72``), "after" the whole sign-off of
``bc0be4e`` (release-1.1), which also holds the spare cells and the other
changes of release 1.1.

=========================================  ======================  ======================
figure                                     release-1.0             release-1.1
=========================================  ======================  ======================
worst ``VDD`` drop                         1.16 mV, 0.097%,        1.00 mV, 0.083%,
                                           (1698.24, 196.14)       (3958.61, 121.45)
worst ``VSS`` drop                         3.89 mV, 0.324%,        1.55 mV, 0.129%,
                                           (2689.14, 1243.31)      (1697.04, 200.73)
power on the workload                      110.0 mW                110.3 mW
sign-off setup / hold slack                +0.973 / +0.099 ns      +0.838 / +0.099 ns
router violations                          0                       0
=========================================  ======================  ======================

The worst ``VSS`` drop now lies at a clock buffer in the strip beside the
pilot map's SRAM, and no node of the row under the notch is among the worst.
Sign-off's items::

  drop/VDD pass 0.083167 % (at most 1), 0.998 mV at u_out_queue.entry[7][20]$_DFFE_PP_ (3958.61, 121.451)
  drop/VSS pass 0.12925 % (at most 1), 1.55 mV at clkbuf_7_0__f_clk (1697.04, 200.729)

The grid-script fix, measured alone on the release-1.0 netlist with
``signoff run --only ir,power`` and ``--only slack``, gave 0.088% on ``VDD``
and 0.095% on ``VSS`` (0.10 mV in the row under the notch), setup +0.835 ns
and hold +0.103 ns, with sign-off's grid, routing and DRC checks passing.

What was not checked
--------------------

The floorplan fix was measured only within the whole release build, together
with the spares and the other changes of release 1.1, so its own effect on
timing is not separated.
