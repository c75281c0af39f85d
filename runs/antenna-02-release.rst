antenna-02-release: the stricter antenna deck on the release layout
====================================================================

``make antenna-edges BLOCK=nfb_top BUILD=build/nfb_top THREADS=4`` was run
on the top's GDS of release-1.0 (commit ``8bfaf72``, built from a clean
clone), with the partition's final DEF for the nets inside the four
instances, as antenna-01 ran it on the layout before top-10 and top-11.

::

  antenna: deck finished in 527 s
  antenna: 0 violation markers in build/nfb_top/antenna_edges/antenna.lyrdb
  antenna: 1 passed, 0 failed

No net breaks a rule of the deck, across the partitions' edges or elsewhere,
with ``ANTENNA_ALLOW`` at 1.0, so no ratio above a rule's own limit stands.
The run took 527 s of wall clock against antenna-01's 1,728 s on the same
deck and a layout of nearly the same size; the cause of the difference was
not looked into (the host may differ between sessions). The deck's log is
``build/nfb_top/antenna_edges/deck.log``.

What this does not cover: the deck is the project's stricter copy of the
kit's antenna deck, not part of sign-off, and it is not in ``make signoff``
or CI, since it takes minutes to half an hour on its own.
