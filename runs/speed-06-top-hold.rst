speed-06: the top's hold cells and SRAM lead
=============================================

Release 1.5's top carries 600 hold cells against 366 in release 1.4, and its
worst setup (+0.585 ns) is on its SRAM inputs, which pay for an SRAM clock
lead of 2.375 ns. Four changes to the top's tree stage, global routes and
ECO bring the hold cells to 98 and the top's setup to +0.689 ns, with flat
hold at +0.061 ns. The partition is untouched, and its stamps ask for no
rebuild.

Where the hold cells went
-------------------------

The global routes' hold repair of release 1.5 found 68 ends under the 0.1 ns
margin and inserted 435 cells::

  [INFO RSZ-0046] Found 68 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 435 hold buffers.

Traced from the database before and after that call, the 435 cells stand on
374 ends, one to three on each. No end took six. Only 53 of the 68 short
ends are among them, and the other 321 ends met the margin already (median
+0.132 ns before the repair). Asked for a margin, the
router's repair also pads ends that meet it narrowly. Repeated on the same
database with that padding turned off, the 68 ends reach 0.100 ns with 53
cells and 21 resized ones.

The record of speed-05 put the short ends of the register block down to
gated capture branches that come late. Of the 68 ends, 28 are launched by a
register. On 27 of them the capture clock reads on average 0.119 ns after
the launch clock at fast, CRPR credited. Of that, 0.016 ns (at most 0.045 ns, behind
``u_regs.u_capture_gate``) is the difference of the branches' mean arrivals
and 0.102 ns is the early and late derate on the clock path below the third
level of the tree, where launch and capture part (about 1 ns of the 1.4 ns
latency at fast). Balancing the gated branches can therefore win at most
45 ps on these ends.

Hold margin from measurement
----------------------------

On release 1.5's layout, hold at fast per end was read three ways on the
same netlist: on the global routes' estimate, on sign-off's parasitics, and
flat with the partitions.

====================================== ====== =========== =========== ===========
ends with less than 0.2 ns             ends   median      5% worst    worst
====================================== ====== =========== =========== ===========
register paths, sign-off less estimate 2,356  -0.005      -0.013      -0.025
input ports, sign-off less estimate    75     +0.004      -0.033      -0.070
register paths, flat less sign-off     2,356  0.000       0.000       0.000
input ports, flat less sign-off        75     -0.026      -0.027      -0.027
outputs, sign-off less estimate        36     -0.032      -0.041      -0.043
====================================== ====== =========== =========== ===========

The placement estimate at the tree stage read register paths up to 35 ps
(5%: 11 ps) and input ports up to 118 ps high. Flat timing counts input
ports from the mean clock arrival of all registers, the partitions'
included, which came 27 ps before the top's own mean.

In the first builds of this series the global routes' estimate read long
clock nets far too slow: ``clknet_11_0_0_clk`` (1.45 mm) at 0.198 pF of wire
against 0.138 pF extracted, since clock nets keep wider spacing. The BICM
edge skids' clock read 1.715 ns at fast on the global routes, against 1.429
ns on the placement estimate and 1.428 ns extracted, and repairs there
padded the BICM inputs for hold they did not lack.

Fix
---

* Hold is repaired at the ends under their margin alone
  (``repair_short_hold`` in ``flow/nfb_top/setup.tcl``). The margin goes onto
  the capture clock pins of those ends as hold uncertainty, and the repair
  aims just under zero, which turns the padding of other ends off.
* After the tree the margin is 25 ps, for the placement estimate. The
  global routes repair no hold. The ECO on the extracted wires, which are
  sign-off's, keeps what flat timing asks: 50 ps at ends launched by a
  register and 100 ps at ends launched by an input port.
* The tree's skew bound is 0.1 ns (0.15 ns before). With it the global
  routes' setup repair found no hold to mend (174 ends and 163 cells at
  0.15 ns), and flat timing's mean came 42 ps before the top's, which the
  100 ps at input ports covers (80 ps gave flat +0.041 ns).
* The ECO gives hold cells on paths under 0.8 ns of setup the smallest delay
  that keeps their ends' margins. At 0.15 ns of skew it stepped 45 cells
  down, the worst a ``dlygate4sd3_1`` on ``bicm_cell[29]`` that left 0.587 ns
  of hold and 0.107 ns of setup. In the final build it found none.

SRAM clock lead
---------------

At 2.375 ns the reads kept +1.508 ns and the SRAM inputs +0.585 ns at slow.
Both stay above the top's next worst class (the mapper, +0.735 ns) for
leads from 1.64 to 2.22 ns, so the lead asked is 1.9 ns. The tree stage now
delays the SRAM branch by buffers ahead of ``sram_clock_root`` where the
tree leaves the SRAMs further ahead than that. Before the first build, with
the other paths unchanged and 5% derate on either side, the reads were
predicted at +1.01 ns and the SRAM inputs at +1.04 ns.

=================================== ========= ============ ============
SRAM paths at slow, sign-off (ns)   predicted skew 0.15 ns skew 0.1 ns
                                              (so-hold/r4) (so-hold/r6)
=================================== ========= ============ ============
lead at the tree stage              1.9       1.933        1.926
lead on the worst read path         \-        1.745        1.638
reads                               +1.01     +1.062       +0.977
SRAM inputs                         +1.04     +0.743       +0.741
=================================== ========= ============ ============

On the worst read path the lead fell from 2.176 to 1.638 ns, more than at
the tree stage, since the six buffers carry their own late derate. The
inputs fell short of the prediction through their own paths, not the lead.
On ``u_preamble.fetch_stage[0]`` into ``A_MEN`` the SRAM clock came 0.718 ns
later and the launch clock 0.269 ns later, a gain of 0.449 ns as predicted,
but the register is now an ``sdfrbpq_1`` and its logic and wire came 0.44 ns
slower in the new placement. The pilot map's worst input is now its address
from ``u_scheduler.state[0]``, which ends in an ``a22oi_1`` of 1.06 ns
driving the wire to the SRAM.

Results
-------

Sign-off figures are partial runs (``--only slack,clocks,electrical``), flat
timing is ``make flat-timing`` on those runs, classes ``make slack-classes``.

==================================== ============ ============ ============
top at 6.667 ns                      release 1.5  skew 0.15 ns final
                                                  (so-hold/r4) (so-hold/r6)
==================================== ============ ============ ============
hold cells                           600          269          98
after the tree                       157          49           35
at the global routes                 443          174          0
in the ECO                           0            46           63
hold cell area (um2)                 5,247        not counted  1,141
hold at fast, sign-off (ns)          +0.089       +0.051       +0.066
hold at fast, flat (ns)              +0.074       +0.051       +0.061
setup at slow, sign-off (ns)         +0.585       +0.647       +0.689
setup at slow, flat (ns)             +0.564       +0.564       +0.563
SRAM inputs / reads (ns)             +0.585 /     +0.743 /     +0.741 /
                                     +1.508       +1.062       +0.977
worst class                          SRAM inputs  BICM inputs  scheduler
mean clock latency, slow (ns)        3.039        3.226        3.305
clock skew / port skew (ns)          0.155 /      0.213 /      0.123 /
                                     0.062        0.105        0.052
SRAM lead, tree stage (ns)           2.375        1.933        1.926
flat port budgets met                402 of 402   402 of 402   402 of 402
standard-cell and partition area     5,338,148    not counted  5,333,468
(um2)
==================================== ============ ============ ============

The final build's ECO and sign-off read::

  hold: 65 registers under their margin
  [INFO RSZ-0032] Inserted 63 hold buffers.
  figures: period_ns=6.667 setup_slack_ns=0.68917 hold_slack_ns=0.066063

and flat timing::

  func   fast      2.161     0.000     0.061     0.000  PASS
  402 passed, 0 failed

The mean clock latency rose 0.27 ns with the tighter skew bound, and the
top's worst setup is now ``u_scheduler`` (+0.689 ns), then the mapper
(+0.713 ns) and the BICM inputs (+0.714 ns).

Not checked
-----------

Only the slack, clocks and electrical checks of sign-off were run, with flat
timing in both modes and the slack classes of the top in function mode at
150 MHz. Power, IR drop, DRC, LVS, antennas, equivalence and the 130 MHz
grade were not run on the new layout. The flat margin of 100 ps at input
ports rests on two measured shifts of the mean (27 and 42 ps) and leaves
11 ps of flat hold in hand. The ECO's step-down of hold cells did not act in
the final build. Sharing the tree's balancing delay among the top's
registers, which would take part of the 0.102 ns of derate off the register
paths, was not tried.
