release-1.5: the 150 MHz grade
==============================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``ccd2b64`` with ``build/`` empty. It built both levels from the RTL to GDS
and their hand-off views, ran ``signoff run ... --release`` on the partition
and then on the top at 6.667 ns, and ran the project's 16 own checks. It took
20 minutes (``real 20m0.448s``) on 8 threads. Excerpts:
``runs/excerpts/release-1.5-make.txt``, ``release-1.5-slice.txt`` and
``release-1.5-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS flat_timing: flat: report in build/flat/flat_timing.rpt, budget table in build/flat/flat_budgets.txt
  PASS port_compare: 15 passed, 0 failed
  16 passed, 0 failed

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``. The ``lock`` check passed with ``tb/`` as locked, the ``record``
check against ``runs/signoff.csv`` (written by ``--record`` from the working
build, whose final DEFs are byte for byte this run's), and the ``goals``
check at both levels: period 6.667 ns (at most 6.667), energy of a data
symbol 94.6 nJ (at most 104.2) and 501.2 nJ (at most 549.2), power 8.288 and
43.910 mW (at most 19.0 and 93.7), die areas as in 1.4. signoff/pending is
empty.

The 130 MHz grade is the same layout, timed by sign-off's slack, clocks,
electrical and power checks with ``-D grade=130 -D period=7.692`` in runs of
their own (``build/signoff130``, excerpt ``release-1.5-130mhz.txt``). The
configuration of those runs is commit ``f1b7b66``'s, which reads the grade's
period file in mode shift too; at 150 MHz its constraints are the release's.

Every mask is new. The base-layer digests:

=============  ====================================================================
level          ``base_sha256``, release 1.5
=============  ====================================================================
``nfb_slice``  ``09e3e00e7896284d390929715ac2ae8ad83c4bb115669c3182b681431e872a20``
``nfb_top``    ``47b9a194f05b4f0c79e806ed2c7ad59d3ace5d512afea8c574139026ddf3a56e``
=============  ====================================================================

What changed
------------

The outlines, pins, function, interface, ``ID`` (0x4E464202) and the
testbench are 1.4's. The steps are in speed-01 to speed-05:

* every constraint that stands for one period follows ``clk_period``, with
  files for both grades (speed-01);
* synthesis and repair at 6.667 ns, and an SRAM clock lead of 1.3 ns in the
  partition, set before the tree for placement and released after it
  (speed-02);
* wire capacitance scaled to each corner in the flow's estimates
  (speed-03);
* the preamble builder's port count off the L1 input path, the only RTL
  change, with the same registers (speed-04);
* setup repair at the global routes held to failing paths, and the early
  partition inputs delayed while 0.5 ns of room remains (speed-05).

No pipeline register was added: the request path keeps 8 cycles (10 at worst
in the bench) and the symbol time 1,712 cycles.

Timing
------

Sign-off's slack at the slow corner (setup) and fast corner (hold), and the
flat design with the partition's netlist in all four instances
(``make flat-timing``), in ns:

=========================== ============== ============== ==============
figure                      1.4, 7.692 ns  1.5, 6.667 ns  1.5, 7.692 ns
=========================== ============== ============== ==============
setup, partition            +0.476         +0.470         +0.470
setup, top                  +0.991         +0.585         +1.539
setup, flat                 +0.477         +0.564         +1.589
hold, partition             +0.121         +0.111         +0.111
hold, top                   +0.069         +0.089         +0.089
hold, flat                  +0.069         +0.074         +0.074
budget comparisons, flat    384 of 384     402 of 402     not run
=========================== ============== ============== ==============

The 7.692 ns flat figures are ``make slack-classes GRADE=130``'s. The
partition's worst setup is the input budget at its pins, which follows the
period, so it reads the same at both grades. The paths that set them at
6.667 ns:

* partition setup: an input through its pin buffer to its port register
  (input budget, +0.470 ns); flat setup: ``u_slice1`` bank 2's read into
  ``capture[91]`` (+0.564 ns);
* top setup: the SRAM inputs of the top, which pay its 2.375 ns lead
  (+0.585 ns);
* partition hold: the time interleaver's write side (+0.111 ns); top hold:
  ``reg_write`` into ``u_reg_port.access_write`` on ``reg_clk`` (+0.089 ns);
  flat hold: ``scan_in[19]`` into ``u_regs.g_field[9].value[10]`` (SCD,
  +0.074 ns).

Slack by class at 6.667 ns, func, setup at slow and hold at fast
(``make slack-classes``, on sign-off's parasitics):

================================ ============= ============= ===========
class                            1.4 layout    1.5 layout    1.5 hold
================================ ============= ============= ===========
partition SRAM reads             -0.149        +0.562        +1.649
partition SRAM inputs            -0.178        +0.639        +0.498
partition lane queue             -0.545        +0.701        +0.134
partition mapper                 +0.019        +0.742        +0.127
partition pins in / out          +0.561/+0.476 +0.470/+0.507 +0.313/+0.143
top SRAM reads                   +0.882        +1.508        +1.206
top SRAM inputs                  +0.289        +0.585        +0.632
top mapper (preamble)            +0.181        +0.735        +0.132
top register block               +0.580        +0.999        +0.128
BICM inputs                      -0.034        +0.724        +0.158
IFFT outputs                     +1.944        +1.918        +0.283
reset recovery, top              +2.879        +2.965        +0.355
``reg_clk`` into ``clk``         +0.211        +1.027        none
================================ ============= ============= ===========

Assuming every path moves with the period one for one, which holds for
register paths and for ports with a fixed outside delay, the shortest period
that each level meets is about 6.105 ns for the partition (its SRAM reads;
its pin budgets follow the period), 6.082 ns for the top (its SRAM inputs)
and 6.103 ns flat, about 164 MHz. None was timed at those periods.

Cells, area and wires
---------------------

=========================================== ============ ============
figure                                      1.4          1.5
=========================================== ============ ============
partition cells after synthesis             13,113       13,114
partition standard cells placed, area       16,494,      16,514,
                                            340,472 um2  340,329 um2
partition other logic, synthesized          85,144 um2   84,653 um2
partition clock tree                        642 cells    598 cells
partition starting utilization (floorplan)  63.1%        63.1%
partition wire length                       939,346 um   942,350 um
top cells after synthesis                   10,192       10,234
top standard cells placed, area             15,957,      16,304,
                                            334,425 um2  337,321 um2
top hold cells                              366          600
top placement and setup buffers             2,369        2,439
top clock tree                              656 cells    684 cells
top strip utilization at placement          61.9%        62.3%
top wire length                             1,648,489 um 1,664,360 um
L and bounding box                          6.071 mm2,   unchanged
                                            8.605 mm2
=========================================== ============ ============

The top's strip holds 62.3% of its free area at placement (the floorplan
check's bound is 61.5 to 62.5%), and 65.8% at the finish against 65.3% in
1.4. The outlines stay, since both levels start within half a point of 63%
and 62% (*Nitratine-FB plan*, section Sizes).

Clock trees
-----------

================================== ============== ==============
figure, slow corner                1.4            1.5
================================== ============== ==============
partition register latency, mean   1.123 ns       1.818 ns
partition skew / port skew         0.089 / 0.052  0.110 / 0.058
partition SRAM clock lead          0.551 ns       1.355 ns
top register latency, mean         2.351 ns       3.040 ns
top skew / port skew               0.239 / 0.153  0.155 / 0.062
top SRAM clock lead                1.247 ns       2.375 ns
top ``clk`` / ``reg_clk`` pin      10.0 / 9.4 fF  9.5 / 10.0 fF
================================== ============== ==============

Power and energy
----------------

Sign-off's power on the workload at the typical corner, and the figure with
the SRAMs priced by their counted accesses (``make sram-energy``;
*Nitratine-FB partition integration*, section Power):

========================================= ========== ========== ==========
figure                                    1.4 at 130 1.5 at 150 1.5 at 130
========================================= ========== ========== ==========
partition power                           7.534 mW   8.288 mW   7.489 mW
partition energy per data symbol          99.2 nJ    94.6 nJ    98.6 nJ
partition, counted SRAM energy            10.520 mW  11.847 mW  10.475 mW
partition energy, counted SRAM energy     138.5 nJ   135.2 nJ   137.9 nJ
chip power                                39.716 mW  43.910 mW  39.680 mW
chip energy per data symbol               523.0 nJ   501.2 nJ   522.5 nJ
chip, counted SRAM energy                 53.543 mW  60.379 mW  53.508 mW
chip energy, counted SRAM energy          705.1 nJ   689.2 nJ   704.6 nJ
========================================= ========== ========== ==========

The chip at 130 MHz counts the four partitions at their own 130 MHz run:
the top's run gives 42.875 mW with each at its 150 MHz 8.288 mW. Both
grades meet the energy goals, and 1.3's power goals of 19.0 and 93.7 mW.

Kept from 1.4
-------------

================================== ==================================================
item                               release 1.5
================================== ==================================================
static drop                        partition VDD 0.027%, VSS 0.029%; top VDD 0.076%,
                                   VSS 0.072%
spares                             46 and 49 groups, 2.08% and 2.26%; farthest logic
                                   107.4 and 140.2 um
revision ties                      0x02
scan                               21 chains, all shift through the final netlists
DRC, LVS, antennas                 clean at both levels
mutants (locked bench)             27 of 30 and 18 of 20 at both levels
coverage                           lines 99.3% and 99.6%, branches 98.3% and 98.8%
one Liberty set, reset tree,       as in 1.4
``reg_clk`` pin buffer
run time                           20 minutes, clean clone to sign-off
================================== ==================================================

The stricter antenna deck found no violation on the release clone's top GDS
(runs/antenna-04).
