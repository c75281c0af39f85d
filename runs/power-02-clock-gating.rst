power-02: clock gates on the register banks (P1)
================================================

Synthesis now turns every register enable of the RTL into a clock gate of up
to eight registers (``sg13g2_lgcp_1``), and layout swaps each gate for its
scan twin ``sg13g2_slgcp_1`` with the scan enable on ``SCE``, as it swaps
the flops (commits ``ebc450b`` and ``d97b519``). Both levels were built from
synthesis to the routed layout at those commits' contents, and sign-off's
power check was run alone on each (``signoff run ... --only power``).

The first try gated nothing. The resets' exceptions in the function-mode
constraints (``set_max_delay -from rst_n`` and the hold false path) made the
clear of every register behind the synchronized reset count as untimed, and
synthesis keeps the multiplexer of any register behind an untimed clear. It
found enables on 78 bits of the partition. With the reset pins timed to their
clocks for synthesis alone, and the exceptions kept for layout and
sign-off, it gated 1,967 bits with 447 gates of at most five registers. With
gates of up to eight registers, the library's fanout limit, 1,971 bits took
278 gates. The partition's synthesized cells fell from 16,957 to 13,004,
since the enables' multiplexers went; the top's from 13,505 to 10,179 with
242 gates on 1,710 bits.

At synthesis, ``scripts/free_registers.py`` counted the registers left on
the free clock: 2,832 to 861 in the partition, and 2,456 to 746 at the top.
At 5.1 uW each that predicted 10.1 mW less register clock in the partition.
Sign-off's power check then measured the routed layouts:

==================================  ==============  ==============  ==============  ==============
group (mW)                          partition 1.2   partition P1    top's own 1.2   top's own P1
==================================  ==============  ==============  ==============  ==============
SRAM macros                         0.834           0.834           0.499           0.499
clock tree cells                    6.108           3.843           5.860           4.190
clock gates                         0.063           0.682           0.055           0.675
register clock pins                 14.365          4.922           12.488          4.977
register internal and output        0.202           0.754           0.481           1.454
combinational and other cells       0.772           0.631           1.502           1.328
leakage                             0.005           0.005           0.006           0.005
total                               22.349          11.672          20.890          13.128
==================================  ==============  ==============  ==============  ==============

The partition falls by 47.8% and the top's own logic by 37.2%. With four
partitions of 11.672 mW the chip comes to 59.8 mW against 110.3 mW. (This
top-level run was made with the partition's check run alone, so sign-off
took the partitions' power only from their Liberty, which states none; the
sum is the one that sign-off makes from a partition's whole run.)

The clock tree lost a third, because its sinks are now 278 gates and
862 registers instead of 2,833 registers. The gates cost 0.68 mW: each
gate's clock pin sees every edge. Of the 310 gates of the partition, 283
are open on under 10% of the cycles. At the top the mean open share is 11%,
and six gates are open on over 90% of the cycles, where gating saves nothing.
The registers behind a gate draw more internal power per clock edge than the
breakdown's estimate, which takes the clock pin energy from registers on the
free clock, so part of the gated registers' clock power shows under
"register internal and output" (0.20 to 0.75 mW in the partition).

Timing of the routed layouts by the flow's reports:

==============================  ==================  ==================
level                           setup / hold 1.2    setup / hold P1
==============================  ==================  ==================
partition                       +0.400 / +0.113 ns  +0.452 / +0.110 ns
top                             +0.837 / +0.099 ns  +0.775 / +0.060 ns
==============================  ==================  ==================

Equivalence of the partition's routed netlist with its RTL (``make
equivalence``) passed in 5 s. The registers left on the free clock are the
SRAM read capture (160 bits), the lane queue's outputs and fetch pipeline
(159), the mapper lanes (116), the interleavers' address pipelines and the
partition's output registers, all of which load every cycle: P2 gives them
enables. Excerpts: ``runs/excerpts/power-02-slice.txt`` and
``power-02-top.txt``.

Not checked in this run: the rest of sign-off, which the release run gives.
