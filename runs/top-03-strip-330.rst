top-03-strip-330: the planned strip, 330 um high
================================================

The top's RTL as committed, synthesized with the partition as a black box, went
through every stage with the planned strip of 330 um. It closed: no router
violation, no overflow, setup and hold met at every stage.

The strip's logic filled only 37.4% of the strip's free area, against the
starting utilization of 62% that the specification gives for the top. The
synthesized top has 13,458 cells, 3,113 of them registers, well under the
estimate of 23,000 cells, so the planned strip was oversized.

::

  stage place: ... setup_wns_ns 0.365 setup_tns_ns 0.000 hold_wns_ns -0.537 ...
  check: utilization  pass  cells 37.4% of the strip's free 0.827 mm2 (at most 62%), cells and macros 85.4% of the L

The worst paths at placement were the SRAMs' reads into their capture registers
(0.365 ns in hand with ideal clocks, before the SRAM branch of the clock tree
leads them by 0.5 ns). No path to or from a partition came within 2 ns.

This run decided to size the strip again from the synthesis (top-04-strip-260).
Figures rest on the partition's planned abstract and are estimates.
