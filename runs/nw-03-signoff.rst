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

The released layout
-------------------

That layout failed two of the project's own checks. In ``nfb_top`` the
revision's tie pair of bit 3 stood 11.35 um apart (the tree stage's
legalization moves a driving tie toward its load and leaves its twin), and
five BICM port buffers stood up to 27 um from their pins. In the derivative
42 cells of the clock and wire repairs stood in the 20 um gap beside the
notch, up to 451 um from a spare group, and the register port's spare group
lay 79.7 um from the centre of its logic, which straddled the pilot map.
Four changes followed, in both tops' stages where they apply: the open tie
is brought back beside its twin after each legalization; each port and
clock-pin buffer takes the free site slot nearest its pin and is fixed; the
gap's rows are removed; and the derivative's south pins moved to the east
end of the south edge, the pilot map beside the preamble's SRAMs.

The released derivative (commit ``d5e6c4d``) signs off with +0.441 ns of
setup and +0.067 ns of hold, 44.172 mW and 504.2 nJ a data symbol, drop
0.066% on VDD and 0.067% on VSS, latency 3.270 ns and skew 0.141 ns at
slow. Every floorplan, spare and crossing check passes. Flat timing gives
+0.563 ns of setup (the partition's SRAM read) but misses two of 402 budget
comparisons and the flat hold target:

.. code-block:: text

   FAIL func_slow: u_slice0/scan_in[1] arrives 5.229 ns after the mean clock, over its 5.167 ns
   FAIL func_slow: u_slice3/scan_in[2] arrives 5.186 ns after the mean clock, over its 5.167 ns
   hold WNS 0.045 ns at fast (target +0.05 ns)

The path to ``u_slice0/scan_in[1]`` runs from the scan pin at the south
edge's east end through eleven inverters that the top's setup repair strung
on it, 0.8 ns in all, then the two waypoints. The top's own sign-off reads
the partition's timing view at that pin and passes. The mean arrivals at
slow are 3.271 ns at the top and 3.110, 3.026, 3.131 and 3.101 ns in
``u_slice0`` to ``u_slice3``; the earliest input is 0.356 ns. The miss is
listed in ``signoff/pending``. The build of nw-01, with the pins between the
SRAMs, met all 402 comparisons and +0.069 ns of flat hold but failed the
spare checks; no build met both.

One more build held the port buffers against the setup repair
(``setDoNotTouch`` after they are fixed), so that the scan ports would keep
their ``buf_4`` and the repair could not rebuild the leg behind them. Timed
flat on the flow's own extraction, it came out worse: ``u_slice0/scan_in[1]``
at 5.391 ns and ``u_slice3/scan_in[3]`` at 5.298 ns, setup +0.440 ns and
hold +0.039 ns. It was not kept. The next step is to give the arm's
``scan_in`` legs a budget of their own in the top's constraints, so that the
top's repair sees the partition's 5.167 ns and not only its timing view.
