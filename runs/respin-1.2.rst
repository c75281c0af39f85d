respin-1.2: every mask rebuilt from the new RTL
================================================

``make signoff-respin RELEASE=1 THREADS=8`` was run in a clean clone of
commit ``1759162`` with ``build/`` empty. It builds both levels from the
current RTL, as release 1.1 was built, and signs them off with the release
bars. It took 20 minutes (``real 20m6.342s``). The partition's sources are
1.1's, and its layout came out byte for byte as 1.1's. The top is a new
layout with STALL_SEEN synthesized into it, so every one of its masks
changes (base-layer digest ``86215cd9...`` against 1.1's ``417d685d...``).

Of the 15 checks, 14 passed. Sign-off of the top failed only its ``record``
check, whose rows for ``nfb_top`` still held the 1.1 layout's figures
(setup +0.414 ns against the recorded +0.838 ns). The rows were renewed
from this layout with ``signoff run signoff/nfb_top.toml --only ...
--record``, committed as ``af818b0``, and sign-off of the top was run again
whole in the same clone::

  SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults

Excerpt: ``runs/excerpts/respin-1.2.txt``.

The build from the RTL reached placement only after a fix: timing-driven
placement had left an inverter on ``scan_out[2]`` where the top's placement
expects each output port's buffer, and ``dd74012`` puts a buffer of its own
behind such a cell.

=============================================  ======================  ======================
figure                                         release 1.2 (metal)     respin
=============================================  ======================  ======================
top setup / hold slack                         +0.838 / +0.099 ns      +0.414 / +0.090 ns
flat setup (func, slow) / hold (fast)          +0.837 / +0.095 ns      +0.412 / +0.090 ns
shift-mode setup, top                          +1.538 ns               +1.285 ns
partition budget comparisons, four instances   384 of 384              384 of 384
top cells placed                               19,234                  19,200
top cell area (sign-off)                       350,869 um2             350,266 um2
power on the workload, top                     110.3 mW                110.2 mW
static drop top, VDD / VSS                     0.08% / 0.13%           0.09% / 0.09%
mutants at a release, top                      27 of 30, 17 of 20      27 of 30, 17 of 20
masks changed from 1.1                         5 (Metal1 to Metal3)    all
=============================================  ======================  ======================

The respin's worst setup figure is a recovery check at slow, the
synchronized core reset to ``g_stream[1].u_slice_skid.spare_valid``, at
+0.414 ns; its worst register-to-register setup is +0.974 ns in
``u_preamble``. It meets every target, but it would cost a full mask set;
release 1.2 keeps 1.1's base and its figures.
