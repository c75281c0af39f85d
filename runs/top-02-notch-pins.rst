top-02-notch-pins: pins at the notch and under the grid
=======================================================

The first run of the top's RTL through detailed routing, with the partition's
planned abstract. Placement met timing with 0.37 ns in hand, and global routing
closed. Detailed routing left 53 violations.

Cause
-----

Fifty-two of them were the IFFT pins. The router takes the notch of an L-shaped
die as an obstruction, and each pin whose edge touched the notch counted as a
short with it. No wire could mend these. Sign-off's own routing check does not
see them, but the flow's count of router violations does, and CI fails on it.

The last one was a register-port pin that the pin placer had put on the south
edge before the grid existed. A stacked via of a channel's TopMetal1 strap then
landed on it, and sign-off's trace found the short::

  FAIL  routing      5 of 6 items passed, 50 s
          fail shorts: 1 shorts: VSS to reg_rdata[27] on Metal4 at 2659.680 0.072 um

Fix
---

The IFFT pins now stop 0.3 um short of the notch (Metal4's spacing and a little
more), so they no longer touch it. The floorplan only constrains the other pins,
and the grid's script places them once its vias are there, so that the pin
placer steers clear of the vias.

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
router violations      53          0
sign-off routing       5 of 6      6 of 6
setup WNS, drt (ns)    0.946       1.003
hold WNS, drt (ns)     0.049       0.066
=====================  ==========  ==========

Figures rest on the partition's planned abstract and are estimates.
