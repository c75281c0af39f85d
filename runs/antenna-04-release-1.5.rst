antenna-04: the stricter antenna deck on the release 1.5 top
============================================================

``make antenna-edges BLOCK=nfb_top BUILD=build/nfb_top THREADS=4`` was run
in the clean clone of release 1.5 (commit ``ccd2b64``), on the top's GDS that
its ``make signoff RELEASE=1`` wrote, with the partition's views of the same
run for the nets inside the four instances.

::

  antenna: deck finished in 519 s
  antenna: 0 violation markers in build/nfb_top/antenna_edges/antenna.lyrdb
  antenna: 1 passed, 0 failed

No net breaks a rule of the deck, across the partitions' edges or elsewhere,
with ``ANTENNA_ALLOW`` at 1.0, as on release 1.4 (antenna-03). The deck is
the project's stricter copy of the kit's antenna deck, not part of sign-off,
and it is not in ``make signoff`` or CI.
