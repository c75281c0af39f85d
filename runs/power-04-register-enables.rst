power-04: enables for the registers that loaded every cycle (P2, P4)
====================================================================

After power-03 the partition still had 862 registers on the free clock and
the top 746. They had no enable for synthesis to turn into a gate: they
loaded every cycle, mostly a zero or the value they already held. The RTL
now gives each group an enable of one of three kinds:

- the register skips a load only when the new value equals the one it holds
  (a run of zeros loads once, a pipeline stage loads one edge after the
  stage before it, a counter loads when it counts);
- the register loads with its valid and holds between, where every reader
  takes it only with that valid (the SRAM read capture, the interleavers'
  map stages, the merge stages, the fetch and arrive tags);
- a few counters whose count enable synthesis folds into the carry get a
  clock gate of their own in the RTL, open in reset, as the PLP table's
  fields already had.

The enables come from registers or early logic, so each becomes a gate and
the data paths keep no multiplexer; the SRAM read capture's enable is a flag
registered on the read itself (``read_issued``). Registers without a reset
still load on every cycle in reset, so that they are known when the reset
ends, as before. Commits ``f072b86`` (top) and ``0fffc87`` (partition).

Registers left on the free clock, by the register record of synthesis:

=============================  ===========  ===========
level                          before       after
=============================  ===========  ===========
partition                      862          121
top                            746          192
=============================  ===========  ===========

Of the partition's 121, 24 are the configuration capture registers behind
``cfg_sel``. Their only possible enable is that port, which arrives 6.2 ns
into the cycle by its budget, and synthesis's estimate of the input path
fell from 0.86 to 0.31 ns of slack with it, so they stay on the free clock.
The rest are flags of one or two bits and the reset synchronizers.

Function
--------

The port function must stay that of release 1.2. ``make port-compare``
records every input and output of the top and of each partition at every
clock edge in every run of the top's bench and of the partition's own
bench, on the current RTL and on 1.2's RTL from ``d911020``, and compares
them from the first reset on: 15 of 15 runs equal. The comparison first
failed on the partition's bench at its first clock edge, before any reset,
where ``cfg_rdata`` was 0 in 1.2 and unknown now: the read data register
no longer loads a zero on that edge. Registers have no defined value before
a reset, so the comparison now starts at the first sample on which every
reset input has been low once, and it still fails on a deliberate change
(``cell_valid`` of a partition masked: 13 of 15 runs differ). All twelve
bench runs, the directed runs (5 of 5) and ``make xcheck`` (25 of 25) pass,
and each level's synthesized netlist is equal to its new RTL (``make
equivalence``). A sequential proof of 1.2's RTL against the new netlist was
tried and ended without an answer in 1,800 s; it proves nothing either
way.

Power
-----

Measured by sign-off's power check alone on each level's routed layout, the
top's with the power-03 partition inside:

==================================  ==============  ==============  ==============  ==============
group (mW)                          partition P3    partition P2    top's own P3    top's own P2
==================================  ==============  ==============  ==============  ==============
SRAM macros                         0.834           0.834           0.499           0.499
clock tree cells                    3.360           2.644           3.823           3.428
clock gates                         0.681           0.949           0.678           0.882
register clock pins                 4.922           1.471           4.974           2.806
register internal and output        0.756           0.944           1.444           1.554
combinational and other cells       0.634           0.632           1.300           1.329
leakage                             0.005           0.005           0.005           0.006
total                               11.193          7.478           12.723          10.503
==================================  ==============  ==============  ==============  ==============

The partition falls by a third and the top's own logic by 17%. The gates
grow from 310 to 416 in the partition and draw 0.95 mW, now more than the
registers left on the free clock. The top's figure comes from the top's RTL
alone; the shared mapper lane also takes 112 registers of the top's
preamble off the free clock, which the release run includes.

Flow timing of the routed layouts: partition +0.442 / +0.098 ns (setup /
hold) against +0.462 / +0.099 ns, top +1.001 / +0.096 ns against +1.203 /
+0.103 ns. Excerpts: ``runs/excerpts/power-04-slice.txt`` and
``power-04-top.txt``.

Weakness: the enables of the second kind rest on every reader taking the
register only with its valid. The port comparison shows this in the bench's
runs, and no proof covers other input sequences.
