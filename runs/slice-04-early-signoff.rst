slice-04-early-signoff: the layout read by sign-off's LEF
=========================================================

This run held the placed slice (RTL commit f33355f, flow as in
slice-03-port-registers) to the constraints and taps with ``signoff run
signoff/nfb_slice.toml --early build/nfb_slice/place.def``.

Cause
-----

The flow read the technology and cell LEFs of the kit's ``libs.ref``, while
sign-off reads a layout with the LEFs of the kit's flow platform. Their via
rules have other names (``viaTop1Array`` against ``viagen56``) and TopMetal1
another pitch, so sign-off could not read the grid's TopVia1 arrays:

::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!
  ERROR placement    0 of 1 items passed
  ERROR sdc          0 of 1 items passed

Fix
---

The flow, the synthesis wire estimate and the GDS merge now read the
platform's technology and cell LEFs, and an SRAM's LEF and GDS from the
platform where it has them, as sign-off does. TopMetal1 tracks follow the
platform's 2.28 um pitch. The layout's figures did not move (WNS +0.403 ns at
placement, +0.477 ns at the finish, no router violation).

=====================  =================  =================
check (early)          before             after
=====================  =================  =================
placement              error (ODB-0421)   N/A (no taps on IHP)
constrained            error              19 of 19 passed
exceptions             error              3 of 3 passed
sdc                    error              12 of 20 passed
=====================  =================  =================

The eight items of ``sdc`` that still fail ask for ``[[timing.port]]`` entries
in the limits, which do not exist yet: input delay, output delay, driver and
load in both modes. The constraints give input delays of 0.3 to 6.192 ns and
output delays of 0 to 6.192 ns from the mean clock arrival, ``sg13g2_buf_4``
drivers and 20 fF loads, and in the shift mode 20 ns on the scan pins.
