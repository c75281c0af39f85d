top-10-outline: nothing of the top outside its L
================================================

The top's die is an L, and the IFFT neighbour abuts it along the notch and
the chip's other blocks along its outer edges. Every shape of the final GDS
must therefore lie inside the L, since a shape past an edge would short to or
break the spacing of whatever abuts there. A LEF blockage tells the neighbour
to keep away but removes no metal from the GDS.

The floorplan check (``make check-floorplan BLOCK=nfb_top``) now judges this
twice. Its ``outline`` item reads the database at any stage and fails on a
wire, supply wire or via, instance box, pin or fill shape that is not inside
the die's polygon. At ``STAGE=finish`` the target also runs
``scripts/check_outline.py`` on the final GDS, which walks every layer through
the whole hierarchy, cells, SRAMs and partitions included, against the L taken
from the DEF's ``DIEAREA``. A missing GDS, DEF or polygon fails it.

Cause
-----

Both checks failed on the top's layout as built from the current scripts.
The GDS check found 661,793 shapes outside the L, of three kinds::

  check_outline: layout extent (-0.24,-0.63;3980,2204.37) um, 48 layers
  check_outline: layer Metal3.filler           114973 shapes outside, up to 959.095 um
  check_outline: layer TopMetal1.drawing           80 shapes outside, up to 0.630 um
  check_outline: layer Metal5.drawing             101 shapes outside, up to 0.310 um
  check_outline: layer NWell.drawing             1131 shapes outside, up to 0.273 um
  check_outline: from nfb_top_DEF_FILL                654368 shapes outside, up to 959.095 um
  check_outline: from VIA_via5_6_2200_440_1_2_840_840     122 shapes outside, up to 0.630 um
  check_outline: e.g. NWell.drawing of sg13g2_fill_8 at (-0.24,2201.71;4.08,2204.13), 0.273 um outside
  check_outline: outline FAIL  661793 shapes outside the die (99 s)

* The metal fill of ``density_fill`` covered the die's bounding box, so the
  neighbour's whole notch held 654,368 fill shapes on Metal1 to TopMetal2.
  The floorplan check's ``notch`` item did not read fill, and passed.
* The core was the die, so the outermost rows lay on its edges. Their Metal1
  rails were centred on the south edge, and the last row's rail was 0.26 um
  below the upper arm's north edge. The grid's via stacks on those rails carry
  a TopVia1 whose TopMetal1 landing is 1.26 um tall, and pdngen extends the
  TopMetal1 straps over it: hence 0.63 um past the south edge and 0.37 um
  past the north edge. The Metal1 to Metal5 parts of the stacks and the rails
  stood 0.1 to 0.31 um outside.
* The standard cells' own layouts reach past their rows, by 0.22 um of
  Metal1 rail below a row, 0.39 um of NWell above it and 0.24 um to each
  side, so that the cells in the outer rows and columns stood outside too.

The database check saw 208 supply shapes outside at placement and, with the
fill, 654,576 at the finish stage. No setting of pdngen keeps a via stack
centred on a rail that lies on the die's edge inside the die, so the grid
script itself is unchanged.

Fix
---

``flow/nfb_top/floorplan.tcl`` keeps the core one site (0.48 um) inside the
L's vertical edges and one row (3.78 um) inside its horizontal ones, the
notch's edges included. The rows keep their grid, and the outermost row at
each horizontal edge is dropped (581 rows in place of 583). Because the SRAMs
stay on the die's south edge, below the core, they are placed by the
database like the partitions, in place of ``place_macro``.
``flow/nfb_top/finish.tcl`` removes every fill shape that is not inside the
die's polygon after ``density_fill``. The floorplan check no longer asks the
supply pins to touch an edge: they are the TopMetal2 straps over the L, which
now end at the core.

The top was rebuilt to GDS with these scripts (``make finish BLOCK=nfb_top``).
Both checks then passed::

  check: outline      pass  0 shapes outside the L, of wires, supply wires, instances, pins and 127365 fills; e.g.
  check_floorplan_top: 9 passed, 0 failed
  check_outline: layout extent (0,0;3980,2204) um, 48 layers
  check_outline: outline pass  0 shapes outside the die (3 s)

The grid still joins everything: ``check_power_grid`` reports all shapes of
``VDD`` and ``VSS`` connected, and the stage reports no unconnected supply pin.
It lost only the via stacks of the two dropped rails.

=========================================  ===============  ===============
figure                                     before           after
=========================================  ===============  ===============
GDS shapes outside the L                   661,793          0
of which fill in the notch                 654,368          0
layout extent (um)                         (-0.24, -0.63)   (0, 0)
                                           (3980, 2204.37)  (3980, 2204)
database shapes outside, place / finish    208 / 654,576    0 / 0
fill shapes kept                           136,082          127,365
rows (before cutting) / after cutting      583 / 937        581 / 933
Metal1 to TopMetal1 via stacks             3,805            3,767
TopMetal1 to TopMetal2 vias                5,871            5,872
TopMetal1 / TopMetal2 straps               178 / 88         178 / 88
strip utilization (floorplan check)        61.4%            61.4%
setup WNS, finish (ns)                     +1.333           +0.617
hold WNS, finish (ns)                      +0.099           +0.100
router violations                          0                0
=========================================  ===============  ===============

The "before" timing column is a build of the same scripts without the two
fixes, made alongside for comparison. The setup loss is one path in the
preamble logic, where an ``sg13g2_o21ai_1`` drives 0.1 pF over 360 um
(1.28 ns, 1.5 ns slew) into another that drives the register 343 um away.
The path lies in the strip's upper rows (y = 223 to 231 um), away from the
die's edges, and was not looked into further. The core lost 0.4% of its area.

Not checked: sign-off's own grid and IR drop on the new layout, its DRC
(density windows along the notch lose their fill), and the partition's GDS,
which the top's check covers only as placed in the top.
