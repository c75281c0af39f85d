antenna-03: the stricter antenna deck on the release 1.4 top
============================================================

``make antenna-edges BLOCK=nfb_top BUILD=build/nfb_top THREADS=4`` was run
as in antenna-02, on the top's GDS of area-04's third build, whose final DEF
is byte for byte that of release 1.4's working build, with the partition's
final DEF of area-02 for the nets inside the four instances.

::

  antenna: deck finished in 457 s
  antenna: 0 violation markers in .../build/nfb_top/antenna_edges/antenna.lyrdb
  antenna: 1 passed, 0 failed

No net breaks a rule of the deck, across the partitions' edges or elsewhere,
with ``ANTENNA_ALLOW`` at 1.0. The deck is the project's stricter copy of the
kit's antenna deck, not part of sign-off, and it is not in ``make signoff``
or CI. It was not run on the GDS of the release clone itself, whose layout
is the same (runs/release-1.4 compares the base-layer digests).
