speed-02: the partition at 150 MHz
===================================

speed-01 left the partition 0.545 ns short at 6.667 ns: the lane queue's
``fetch_slot`` loop (31 cells), the SRAM inputs (23 cells) and the 160 SRAM
reads, whose capture registers were clocked only 0.48 ns after their SRAMs.
Two changes close it, both in the flow and the constraints:

* Synthesis and every repair at 6.667 ns. The netlist had been mapped for
  7.692 ns, and at 6.667 ns synthesis maps the lane queue and the SRAM
  inputs shallower for the same cell count (13,114 against 13,113).
* An SRAM clock lead of 1.3 ns, set by delay buffers ahead of the register
  tree (``sram_clock_lead`` in ``flow/nfb_slice/setup.tcl``). The plan's
  section SRAM read path derives it: the read misses by 0.70 ns with the SRAM
  and its capture register clocked together, and the lead's own derate costs
  about 0.2 ns.

Three builds found two traps on the way. Each was judged at placement and
global routing before the next went to routing.

======================================== ============ ============ ============ ============
step                                     placed       tree stage   global       routed
                                         setup (ns)   lead (ns)    routes (ns)  (flow, ns)
======================================== ============ ============ ============ ============
synthesis at 6.667 ns, lead 1.3 ns       -0.618       1.327        +0.427       +0.356
(kit's wire values)
the same with corner-scaled wires        -0.621       1.369        -0.237       +0.364
(speed-03)
lead set before the tree as well         +0.403       2.556 (read) -0.163       -0.138
lead released once the tree is built     +0.403       1.355        -0.371       +0.438
======================================== ============ ============ ============ ============

With ideal clocks at placement the SRAM reads read -0.62 ns, setup repair
worked on them, and the floorplan check then found six read-data bits and
three port registers beyond its reach (30 and 50 um). The flow now sets the
SRAMs' clock pins 1.3 ns early before the tree (``flow/lib/constraints.tcl``),
and placement passes the check 21 of 21 at +0.403 ns. That latency then stayed
on the pins under propagated clocks, the tree stage read a lead of 2.556 ns,
added no delay buffer, and the routed partition missed by 0.138 ns. Released
after the tree, five delay buffers give 1.355 ns. The global routes read the
lane queue 0.37 ns short, on estimated wires, and the routed layout meets it
by +0.701 ns; the global routes of this partition have read 0.6 to 0.8 ns
pessimistic on that loop in every build.

Slack by class, func at slow, 6.667 ns
---------------------------------------

``make slack-classes`` on release 1.4's layout (speed-01) and on release 1.5's
(release-1.5), both on sign-off's parasitics:

====================================== ========== ========== ============
class                                  1.4 layout 1.5 layout 1.5, hold at
                                                             fast
====================================== ========== ========== ============
SRAM reads                             -0.149     +0.562     +1.649
SRAM inputs                            -0.178     +0.639     +0.498
lane queue                             -0.545     +0.701     +0.134
mapper                                 +0.019     +0.742     +0.127
intake                                 +0.260     +1.013     +0.145
time and frequency interleavers        +0.477     +0.849     +0.111
register block                         +0.780     +1.330     +0.122
pins in                                +0.561     +0.470     +0.313
pins out                               +0.476     +0.507     +0.143
reset recovery                         +1.424     +1.066     +0.392
worst                                  -0.545     +0.470     +0.111
====================================== ========== ========== ============

The worst setup is now the input budget at the pins (+0.470 ns), which the
period does not move. The SRAM inputs pay the lead and keep +0.639 ns, and
their hold at fast rose from +0.238 to +0.498 ns with the earlier SRAM clock.

Cost
----

================================== ============== ==============
figure                             1.4 at 130 MHz 1.5 at 150 MHz
================================== ============== ==============
cells after synthesis              13,113         13,114
standard-cell area (um2)           340,472        340,329
other logic, synthesized (um2)     85,144         84,653
placement and setup buffers        2,138          2,123
clock tree cells / area (um2)      642 / 11,697   598 / 10,415
starting utilization               63.1%          63.1%
wire length (um)                   939,346        942,350
register clock latency, slow (ns)  1.123          1.818
skew at the registers (ns)         0.089          0.110
power on the workload (mW)         7.534          8.288
energy of a data symbol (nJ)       99.2           94.6
================================== ============== ==============

The area did not grow: synthesis at the shorter period took 491 um2 of logic
out, and the tree has 44 cells fewer. The five delay buffers lengthen every
register's clock by 0.7 ns, which the top must balance (speed-03). Power
grows with the clock (+10%), and the energy of a data symbol falls 4.7%,
since the tree's fixed share is spread over shorter cycles.
