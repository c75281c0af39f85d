release-1.4: area recovery, a new base
======================================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``fe4fb81`` with ``build/`` empty. It built both levels from the RTL to GDS
and their hand-off views, ran ``signoff run ... --release`` on the partition
and then on the top, and ran the project's 16 own checks. It took 20 minutes
(``real 20m21.979s``) on 8 threads. Excerpts:
``runs/excerpts/release-1.4-make.txt``, ``runs/excerpts/release-1.4-slice.txt``
and ``runs/excerpts/release-1.4-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS flat_timing: flat: report in build/flat/flat_timing.rpt, budget table in build/flat/flat_budgets.txt
  PASS floorplan_nfb_top: check-floorplan of nfb_top at finish: 10 passed, 0 failed (9+1 passed in 2 of 2 parts)
  PASS spares_nfb_top: 14 passed, 0 failed
  PASS port_compare: 15 passed, 0 failed
  16 passed, 0 failed

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``. Sign-off's ``record`` check passed at both levels against
``runs/signoff.csv``, which ``signoff run ... --record`` had written from the
working build, whose final DEFs are byte for byte this run's. Its ``goals``
check passed at both levels: the partition's die is 1,137,630 um2 (at most
1,137,630) and it draws 7.534 mW (at most 7.70 and 19.0 mW); the top's
bounding box is 8,604,919 um2 (at most 8,604,920) and the chip draws
39.716 mW (at most 41.0 and 93.7 mW). signoff/pending is empty.

Every mask is new. The base-layer digests:

=============  ====================================================================
level          ``base_sha256``, release 1.4
=============  ====================================================================
``nfb_slice``  ``39e167183d0ebb3a7d01ee408728b7acf609b1c50a2f464383e9948c74327501``
``nfb_top``    ``48169b16a1a410b820d851771fa53c788e01bf09f96adf58ec135a7a41dbee6a``
=============  ====================================================================

Outlines
--------

================================================  ====================  ====================
figure                                            release-1.3           release-1.4
================================================  ====================  ====================
partition                                         1,300 x 904 um        1,300 x 875.1 um
partition at the floorplan (cells, scan, SRAMs)   61.0% of the core     63.1% of the core
strip                                             260 um                246.94 um
strip's free area                                 0.549 mm2             0.497 mm2
strip utilization at placement (check)            56.5%                 61.9%
top's bounding box                                3,980 x 2,204 um      3,980 x 2,162.04 um
L                                                 6.238 mm2             6.071 mm2
pilot map's SRAM                                  x = 1,720 um          x = 3,184.8 um
arm's band above ``u_slice0``                     56 um                 84.9 um, no cells
channels                                          40 um                 40 um
================================================  ====================  ====================

The derivation is in *Nitratine-FB plan*, section Sizes, and the steps in
area-01 to area-05.

Power
-----

The workload is 1.2's and 1.3's: the bench's ``workload`` run, with no power
window, 1,712 cycles a data symbol.

=========================================  ==============  ==============  ==========
figure                                     release-1.3     release-1.4     change
=========================================  ==============  ==============  ==========
chip power (``nfb_top``'s ``power_mw``)    39.835 mW       39.716 mW       -0.3%
partition power                            7.478 mW        7.534 mW        +0.7%
top's own logic and SRAMs                  9.921 mW        9.580 mW        -3.4%
chip energy per data symbol                524.6 nJ        523.0 nJ        -0.3%
partition energy per data symbol           98.5 nJ         99.2 nJ         +0.7%
=========================================  ==============  ==============  ==========

By group (``scripts/power_breakdown.py`` on this run, which adds up to
sign-off's figure at both levels):

==================================  ================  ================
group (mW)                          partition         top's own
==================================  ================  ================
SRAM macros                         0.834             0.499
clock tree cells                    2.699             3.309
clock gates                         0.954             0.914
register clock pins                 1.476             2.206
register internal and output        0.942             1.526
combinational and other cells       0.624             1.121
leakage                             0.005             0.006
==================================  ================  ================

Release 1.3 against 1.4
-----------------------

=============================================  ======================  ======================
figure                                         release-1.3             release-1.4
=============================================  ======================  ======================
partition setup / hold slack                   +0.532 / +0.107 ns      +0.476 / +0.121 ns
top setup / hold slack                         +0.625 / +0.105 ns      +0.991 / +0.069 ns
top's worst setup path                         register to the         ``bicm_l1_cell[15]`` to
                                               preamble SRAM           ``u_preamble.port_count``
top's worst recovery (core reset), slow        +3.036 ns               +3.904 ns
flat setup (func, slow) / hold (fast)          +0.624 / +0.056 ns      +0.477 / +0.069 ns
shift-mode setup, partition / top              +5.143 / +1.138 ns      +6.330 / +1.236 ns
partition budgets, four instances              384 of 384              384 of 384
earliest partition input (limit 0.3 ns)        0.416 ns                0.416 ns
BICM inputs / IFFT outputs (func, slow)        +0.807 / +1.971 ns      +0.991 / +2.969 ns
register port in / out                         +19.397 / +21.176 ns    +19.992 / +21.165 ns
symbol time (bound 1,720)                      1,712 cycles            1,712 cycles
synthesized cells, partition / top             13,113 / 10,596         13,113 / 10,192
placed cells, partition / top                  16,420 / 16,240         16,494 / 15,957
cell area (sign-off), partition / top          339,327 / 335,849 um2   340,472 / 334,425 um2
wire length, partition / top                   943,150 / 1,838,463 um  939,346 / 1,648,488 um
spare groups, partition / top                  46 / 52                 46 / 48
spare area share, partition / top              2.1% / 2.4%             2.1% / 2.2%
farthest logic from a spare group              108 / 136 um            110.5 / 135.3 um
top ``clk`` / ``reg_clk`` pin, slow Liberty    9.8 / 9.4 fF            10.0 / 9.4 fF
static drop, partition VDD / VSS               0.03% / 0.02%           0.03% / 0.03%
static drop, top VDD / VSS                     0.07% / 0.07%           0.07% / 0.07%
mutants, partition general / control           27 of 30, 18 of 20      27 of 30, 18 of 20
mutants, top general / control                 27 of 30, 18 of 20      27 of 30, 18 of 20
=============================================  ======================  ======================

Flat hold is set by ``g_stream[3].u_slice_skid.spare_cell[4]`` into the scan
input of ``u_regs.cfg_captured[28]`` (+0.069 ns at fast, in both modes), a
path between two of the top's own registers on a scan chain. Flat timing
holds the top's own paths and every path inside and across the four
partitions, with the port budgets counted from a reference of its own. In
1.4 its worst equals the top's own figure, since the same path sets both,
and lies below the partition's +0.121 ns. The BICM
inputs, whose budgets flat timing counts from a register near the mean of
every register in the chip (about 0.05 ns earlier at fast than the top's
own, runs/area-03), have +0.29 ns or more, and the partitions' worst inside
is +0.121 ns as in their own sign-off. In 1.3 the flat figure of +0.056 ns
came from such a port path, ``scan_in[17]``, which the top alone timed from
its own mean.

The top's worst setup is now an input path, ``bicm_l1_cell[15]`` into
``u_preamble.port_count[11]`` at +0.991 ns under its 3.4 ns budget. The worst
path between registers has +1.21 ns (``u_preamble.u_mapper``'s rounding, by
the flow's report on the same layout), and the core reset's recovery
+3.904 ns, so the reset no longer sets the worst slack, as 1.3 made it, but
no path between registers does either. The README lists this as open.

What else was run
-----------------

The project's stricter antenna deck ran on the top's GDS of the working
build, whose base-layer digest equals this run's: 0 violation markers, in
457 s (runs/antenna-03).

The testbench is locked as release 1.2 has it, and ``signoff lock`` passes
on this commit. ``ID`` still reads 0x4E464202 and the revision ties give
0x02 (spare check).

CI's checks (``.ci/run`` with an empty ``HOME``) passed 25 of 25 from a clean
clone of ``c26a306`` in 10 minutes (``real 9m55.333s``): the model, the
benches and mutant draws of both levels, the layouts of both levels from
the RTL through detailed routing and their gates, early sign-off,
floorplan, spare, area, equivalence and scan checks, the directed runs, the
port comparison and the SRAM counts.

Not run in this release: sign-off's extra DRC rules and density, which it
leaves out of a release of over 10,000 cells; the project's own check of
the partition's starting utilization is the floorplan summary's figure,
read here and not bounded by a check.
