nw-03: the derivative signed off, and the arm's clock
======================================================

With the top's hold repair of speed-06 in both tops' stages, the derivative
was built again from its placement (commit ``48b1ca8``) and signed off whole
with ``signoff run signoff/nfb_top_nw.toml --record``: SIGNOFF PASS, 30
checks. Flat timing (``make flat-timing FLAT_TOP=build/signoff/nfb_top_nw``)
read both levels' sign-off netlists and parasitics.

======================================== ============= =============
figure                                   before merge  signed off
======================================== ============= =============
setup at slow, level (ns)                +0.527        +0.329
hold at fast, level (ns)                 +0.104        +0.087
setup / hold, flat (ns)                  --            +0.329 / +0.069
hold cells                               not counted   213
SRAM lead at the tree stage (ns)         1.74          1.93
budget comparisons, flat                 --            402 of 402
======================================== ============= =============

The first column is the build of nw-01, with sign-off's run before the
merge. The worst setup path is the mapper's rounding in the preamble
builder (``u_lane.level_i[2]`` into ``rounded_i[13]``), with its launch
clocked 0.37 ns after its capture at the global routes. The merged stages
ask the SRAM lead of 1.8 ns by delay buffers ahead of the SRAM branch's
root, which stop at eight, so the lead stands at 1.93 ns, and the SRAM
inputs are no longer the worst class.

The arm's clock (finding NW-3)
------------------------------

The clock may cross partitions on TopMetal1 (plan, section Clock tree). Of
the clock's 89.6 mm of wire, 1.7 mm lies on TopMetal1 in 14 nets, the trunk
that crosses ``u_slice2`` and ``u_slice3`` to the arm. Sign-off's clock
figures and the mean arrivals that flat timing counts the budgets from:

============ ================= ================= =================
at           slow (ns)         typical (ns)      fast (ns)
============ ================= ================= =================
top          3.449             2.129             1.388
``u_slice0`` 3.286             2.037             1.346
``u_slice1`` 3.297             2.040             1.344
``u_slice2`` 3.315             2.052             1.353
``u_slice3`` 3.309             2.049             1.351
============ ================= ================= =================

The upper arm's registers come 0.163 ns before the top's at slow and the
lower arm's 0.140 ns, within 0.03 ns of the bottom row's. Sign-off gives a
skew of 0.155 ns and a port skew of 0.042 ns at slow. The early-input pass,
run again on the extracted wires at the routed stage, found the earliest
partition input 0.383 ns after the mean and added no delay cell. Flat timing
put the earliest input of each arm instance at 0.499 ns (``u_slice0``,
``scan_in`` at fast) and 0.593 ns (``u_slice3``), against 0.3 ns. The latest
arm input is ``u_slice3``'s ``cfg_in`` at 4.991 ns of 5.167 ns at slow.

Supply
------

Sign-off's drop at the top is 0.052% on VDD and 0.136% on VSS, of the 1.0%
share. The worst VSS point is the clock's root buffer beside the clock pin
on the south edge, (1,627.2, 11.6) um, between the SRAMs' halos where the
strip's rows reach the edge.

Not run here
------------

The stricter antenna deck and the release run from a clean clone; both are
in the release record.
