speed-01: where the time goes at 150 MHz
=========================================

Release 1.4's routed layouts (commit fe4fb81, rebuilt from a clean clone,
sign-off passing at both levels) were timed at 6.667 ns with sign-off's own
parasitics. Nothing changed but the period and the bounds that stand for one
``clk`` period: the partition's budgets (5.167 ns outside), the top's reset
bounds, the ``reg_clk`` crossings and the tester's scan share (2.667 ns). The
script is ``scripts/slack_classes.tcl`` (``make slack-classes``), run in every
mode at the slow and fast corners for each level and flat, at both grades.
At 7.692 ns it reads sign-off's worst setup at each level to the
picosecond (+0.476, +0.991 and flat +0.477 ns).

Setup at slow, func
-------------------

Worst slack in ns, with the endpoints that fail at 6.667 ns:

=================================== ========= ========= ==========
class                               7.692 ns  6.667 ns  failing
=================================== ========= ========= ==========
partition SRAM reads (512x32)       +0.876    -0.149    160
partition SRAM inputs (512x32)      +0.847    -0.178    9
partition lane queue                +0.480    -0.545    5
partition mapper                    +1.044    +0.019
partition intake                    +1.285    +0.260
partition other units               +1.50     +0.48
partition pins in / out             +0.561    +0.561
                                    / +0.476  / +0.476
partition reset recovery            +1.556    +1.424
top SRAM reads (512x64)             +1.907    +0.882
top SRAM inputs (512x64)            +1.314    +0.289
top mapper (preamble)               +1.206    +0.181
top merge, output queue             +1.373    +0.348
top scheduler, register block       +1.417    +0.392
top preamble builder                +1.719    +0.694
BICM inputs                         +0.991    -0.034    2
IFFT outputs                        +2.969    +1.944
top reset recovery                  +3.904    +2.879
``reg_clk`` into ``clk``            +1.236    +0.211
flat, worst                         +0.477    -0.548    700
=================================== ========= ========= ==========

Every register path loses the 1.025 ns of the period and nothing else. The
partition's pin classes keep their slack, since the budgets move with the
period. In mode shift only the ``reg_clk`` crossings move with the grade
(+0.211 ns). Hold at fast does not depend on the grade: partition +0.121 ns,
top and flat +0.069 ns, every class met. At the typical corner, run
separately, nothing fails at 6.667 ns: setup partition +0.785, top +1.117,
flat +1.165 ns; hold +0.213, +0.129 and +0.130 ns.

Worst paths at 6.667 ns, slow
-----------------------------

Times in ns; the capture clock is its arrival with the early derate, OCV
the derate's share of the path as timed.

====================================== ======= ====== ===== ====== ======= ===== ======== =====
path                                   slack   launch clk-Q  logic  levels  wire  capture  OCV
====================================== ======= ====== ===== ====== ======= ===== ======== =====
lane queue ``fetch_slot`` loop         -0.545  1.154  0.343 6.276  31      0.035 1.044    0.43
SRAM read, bank 0 to capture           -0.149  0.563  6.743 0      0       0     1.044    0.40
SRAM input from ``fetch_slot``         -0.178  1.154  0.335 5.066  23      0.052 0.513    0.34
mapper rounding                        +0.019  1.190  0.506 5.439  27      0.020 1.048    0.40
``bicm_l1_cell[15]`` to ``port_count`` -0.034  2.469  3.410 2.411  17      0.133 2.287    0.36
====================================== ======= ====== ===== ====== ======= ===== ======== =====

The BICM input's launch is the mean clock arrival that its budget counts
from, and its clock-to-output column holds the 3.4 ns outside and the
driver.

Each pays 0.23 ns of uncertainty and a setup of 0.32 to 0.52 ns. The SRAM
read is the SRAM's own 6.74 ns from its clock with the derate, captured
0.48 ns later than the SRAM is clocked. The BICM input path counts from the
mean clock arrival (2.469 ns, late) but is captured at 2.287 ns early, so it
pays 0.18 ns of skew besides 12 logic levels behind the pins' first flag. The
lane queue and the SRAM input carry 23 to 31 cells and little wire: the 1.4
netlist was synthesized at 7.692 ns.

What follows
------------

================================ =============================================== ===============
class                            fix                                             predicted
================================ =============================================== ===============
SRAM reads, both levels          SRAM clock lead 1.3 ns in the partition          +0.4 ns
                                 (0.48 ns in 1.4); the top's follows the
                                 partitions' deeper insertion
SRAM inputs                      synthesis at 6.667 ns; they pay the lead         +0.2 ns or more
                                 from their 5 ns of spare setup
lane queue, mapper, units        synthesis at 6.667 ns (the netlist was mapped    met
                                 for 7.692 ns)
BICM input to the port count     the first flag only selects among results of     +0.6 ns
                                 the count register (RTL, same registers)
BICM input trunks                corner-scaled wire capacitance, so that hold     +0.2 ns on the
                                 repair no longer pads them by an estimate        padded trunks
                                 0.14 ns too late
``reg_clk`` crossings, recovery  none needed                                      met
================================ =============================================== ===============

No pipeline register is added, so the request path keeps its 8 cycles and
the symbol time its cycles.
