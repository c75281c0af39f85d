power-03: the clock tree after gating (P3)
==========================================

After power-02 the partition's tree cells draw 3.84 mW, a third of the
partition. The tree builder had the kit's every buffer to choose from, and
put 94 ``sg13g2_buf_8`` and 11 ``sg13g2_buf_16`` at leaves that drive at
most eight sinks, beside 116 ``sg13g2_buf_4``. Sinks per leaf averaged about
five against the limit of eight.

Four settings of the partition's tree were each built from the power-02
netlist to the routed layout in a worktree of their own, 4 threads each side
by side, and measured by sign-off's power check alone. The flow's reports
give the timing and the register tree's latency at slow:

===================================================  ==========  ============  ==================  ==============
tree settings (besides 8 sinks a cluster)            power (mW)  tree (mW)     setup / hold (ns)   latency (ns)
===================================================  ==========  ============  ==================  ==============
every buffer (power-02)                              11.672      3.843         +0.452 / +0.110     1.30
clusters up to 100 um across                         11.627      3.799         +0.450 / +0.100
``buf_2``, ``buf_4``, ``buf_8``                      11.299      3.454         +0.464 / +0.108     1.34
``buf_2``, ``buf_4``, ``buf_8``, clusters to 100 um  11.359      3.523         +0.467 / +0.102
``buf_2``, ``buf_4``                                 10.770      2.940         +0.396 / +0.090     1.60
``buf_4``, ``buf_8``                                 11.193      3.360         +0.462 / +0.099     1.25
===================================================  ==========  ============  ==================  ==============

The widest clusters change little, since the fanout limit and not the span
keeps the leaves small. Taking the large buffers away saves most. With
``buf_2`` and ``buf_4`` alone the tree draws 0.9 mW less, but its latency
grows by 0.3 ns, the SRAM branch then leads by 0.75 ns against the planned
0.5 ns, and hold falls to 0.090 ns. The top balances its own registers
against the partitions' latency, so that would deepen the top's tree too.
``buf_4`` and ``buf_8`` save 0.48 mW with 50 ps less latency and the same
slack, and both levels now build their trees from these two
(``clock_tree_buffers`` in ``flow/BLOCK/setup.tcl``, commit ``0bd1c6f``).

At the top the same setting saves only 0.06 mW (12.783 to 12.723 mW of the
top's own power, tree cells 3.882 to 3.823 mW, measured after the clock pin
buffer and the reset tree of the next base were in). Its tree had few large
leaves. The clock pin buffer and the reset tree had themselves taken the top
from 13.128 to 12.783 mW, since the tree's root is no longer an
``sg13g2_inv_16`` at the pin.

Not run: a smaller sink count per cluster, which only adds leaves, and
inverter trees.
