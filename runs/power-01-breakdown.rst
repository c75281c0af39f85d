power-01: where release 1.2's power goes
========================================

Release 1.2 draws 110.3 mW on the workload run at 130 MHz by sign-off's
power check: 22.35 mW for each partition and 20.89 mW for the top's own
logic and SRAMs. This record breaks both levels down from the files of that
check in the clean release run of ``d911020`` (runs/release-1.2): the final
netlist, the typical-corner parasitics, the activity of the workload run on
the final netlist (``activity/activity.tcl``) and the power of each instance
(``power/instances.tsv``). ``scripts/power_breakdown.py`` reads them, walks
the clock network from the ``clk`` port through buffers, inverters and clock
gates, and groups every instance. It stops unless its groups add up to
sign-off's figure within 3%. They add up exactly: 22.349 mW for the
partition, and 20.890 mW plus four partitions of 22.349 mW, 110.287 mW, for
the top. Run without the partitions' figure, the top's breakdown stops
(20.890 against 110.287 mW). Excerpts: ``runs/excerpts/power-01-slice.txt``,
``power-01-top.txt`` and ``power-01-sram.txt``.

By group
--------

A register's clock pin is charged at every clock edge whether or not its data
moves. The script takes each register kind's energy per clock edge from the
registers on the free clock whose output never moves (21.4 fJ for
``sg13g2_sdfrbpq_1``) and charges every register with it at its own clock's
toggle rate. The rest of a register's power is its internal and output
power.

==================================  =================  =================
group                               partition (mW)     top's own (mW)
==================================  =================  =================
SRAM macros                         0.834  (3.7%)      0.499  (2.4%)
clock tree cells                    6.108  (27.3%)     5.860  (28.1%)
clock gates                         0.063  (0.3%)      0.055  (0.3%)
register clock pins                 14.365 (64.3%)     12.488 (59.8%)
register internal and output        0.202  (0.9%)      0.481  (2.3%)
combinational and other cells       0.772  (3.5%)      1.502  (7.2%)
leakage                             0.005              0.006
total                               22.349             20.890
==================================  =================  =================

The clock network (tree, gates and register clock pins) is 91.9% of the
partition and 88.1% of the top's own power. The data barely moves: in the
partition the registers' outputs change on 0.6% to 4.5% of the cycles, unit by
unit, while their clock pins see every edge.

Registers and clock gates
-------------------------

Of the partition's 3,209 registers, 2,833 are on the free clock and draw
14.57 mW, about 5.1 uW each. The other 376 sit behind the RTL's own 32 clock
gates (the PLP table's fields), which opened on no cycle of the workload
after configuration. The top has 2,418 of its 3,114 registers on the free
clock (12.90 mW), and 28 gates of its own that opened on 0.1% of the cycles.

======================================  ===========  ===========
unit, partition (free-clock registers)  registers    power (mW)
======================================  ===========  ===========
``u_slice_mem.u_lane_queue``            777          3.830
``u_slice_mem.u_ti_read``               472          2.425
``u_slice_mem.u_ti_write``              426          2.255
``u_slice_mem.u_fi_write``              296          1.542
``u_intake``                            288          1.390
``u_regs``                              159          0.887
``u_slice_mem.u_banks``                 160          0.799
``u_mapper`` lanes                      116          0.667
partition's own registers               79           0.448
``u_packetizer``                        58           0.309
======================================  ===========  ===========

=====================================  ===========  ===========
unit, top (free-clock registers)       registers    power (mW)
=====================================  ===========  ===========
``u_out_queue``                        897          4.565
``u_preamble``                         448          2.245
``u_merge``                            235          1.410
``u_scheduler``                        189          1.027
``u_pilot_map``                        169          0.941
``g_stream[].u_slice_skid``            140          0.817
``g_stream[].u_edge_skid``             140          0.792
``u_preamble.u_mapper``                112          0.634
=====================================  ===========  ===========

Most of these registers already have an enable in the RTL (the lane queue's
storage, the intake FIFO, the output queue's entries), which synthesis built
as a multiplexer in front of a register on the free clock. Others load every
cycle: the SRAM read capture registers (160 bits), the mapper lanes and the
interleavers' address pipelines.

SRAMs
-----

``make sram-counts`` runs the workload on the RTL with a monitor bound to
every SRAM and counts, at each clock edge after the reset, the enabled
cycles, reads and writes. Per 1,000 workload cycles:

=====================================  =======  =====  ======  ===========  ===============
SRAM                                   enabled  reads  writes  sign-off mW  counted mW
=====================================  =======  =====  ======  ===========  ===============
partition bank (each of 5, 512x32)     147.6    58.2   89.4    0.167        0.76
top pilot map (512x64)                 113.6    102.3  11.3    0.146        1.03
top preamble buffer (each of 2)        66.2     9.5    56.7    0.177        0.67
=====================================  =======  =====  ======  ===========  ===============

Every partition write stores one 16-bit cell under its half mask, and every
preamble write one 16-bit quarter of a 64-bit word. No cycle reads and writes
together, and no SRAM clock is gated. The last column prices the counted
accesses with the kit's typical Liberty (36.0 and 42.3 pJ for a 512x32 read
and write, 68.9 and 80.0 pJ for the 512x64): 3.8 mW for a partition's five
banks and 2.4 mW for the top's three SRAMs. Sign-off's power check gives
0.83 and 0.50 mW. It weighs each of the Liberty's access energies, which
depend on the enable, write and read pins together, by the product of those
pins' separate duty cycles, as if they were independent, so it counts about
a fifth of the accesses. An SRAM measure therefore saves real energy that
sign-off's figure barely shows: writing both cells of a partition word at
once would save about 1.2 mW a partition in counted accesses and about
0.27 mW in sign-off's figure.

What this decides
-----------------

The clock of registers whose data does not move is nine tenths of the
power. Clock gating of the banks that already have enables comes first,
then enables for the registers that load every cycle, then the clock tree
that remains. The SRAM measures come after these, since sign-off's figure,
on which the targets are judged, barely moves with them. *Nitratine-FB
plan*, section Power, ranks the measures.

Not checked here: glitch power, which sign-off's activity leaves out, and
any corner but typical.
