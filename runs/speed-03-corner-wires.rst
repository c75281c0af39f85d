speed-03: wire capacitance at each corner
=========================================

The flow estimated every wire with the kit's one set of layer values at both
corners, where sign-off extracts with the capacitance scaled 1.12 times at
slow and 0.88 times at fast. On release 1.4's top this showed at the BICM
edge skids, whose hold buffers area-05 had found over-padded. The clock at
``g_stream[0].u_edge_skid.spare_cell[3]``, fast corner, late edge, in ns:

================================= =========== ============ ===========
1.4 top                           at the      mean of all  after the
                                  register    registers    mean
================================= =========== ============ ===========
global routes, one set of values  1.172       1.025        +0.147
global routes, scaled to fast     1.116       1.012        +0.104
extracted (sign-off's SPEF)       1.031       0.957        +0.074
================================= =========== ============ ===========

Over the top's nets, the global routes' wire capacitance came to 0.92 times
the extracted one on signal nets (median 1.05) and 1.14 times on clock nets
(median 1.18), at the typical corner. The clock trunks toward the strip's west
end carry the largest share, and the skids sit behind a clock gate at its
end. ``set_kit_rc`` in ``flow/lib/kit.tcl`` now scales each layer's and the
default wire capacitance to each loaded corner as the extraction does. The
clock's remaining 15% is not corrected.

Release 1.5 with and without the scale
--------------------------------------

The 1.5 top was built a second time from the same netlist and partition with
the kit's one set of values (an A/B build, not kept), and both were timed by
sign-off's slack check at 6.667 ns and by ``make slack-classes``:

================================ ============== ==============
top, func, ns                    one set        scaled
================================ ============== ==============
setup at slow, worst             +0.123         +0.534
BICM inputs                      +0.123         +0.644
SRAM inputs (512x64)             +0.214         +0.533
partition pins, inputs           +0.280         +1.015
register block                   +0.706         +1.043
hold at fast, worst              +0.089         +0.089
BICM inputs, hold                +0.168         +0.143
hold cells in all                518            602
hold cells on the BICM trunks    81             82
================================ ============== ==============

Without the scale the flow timed the slow corner 12% light on wire
capacitance and left the long trunks of the L1 inputs, the SRAM inputs and
the partition pins under-repaired; sign-off then read them 0.4 ns worse. The
partition, whose wires are short, routed at +0.356 and +0.364 ns (flow's
extraction) without and with the scale.

The BICM skids' hold buffers
----------------------------

The scale brought the global routes' estimate of the skids' clock 0.04 ns
nearer the extracted one on 1.4's database. In 1.5 the over-padding is gone
with or without it: the skids' clock is 0.076 ns after the mean at the
global routes and 0.064 ns after it extracted, since the top's tree now
balances its registers against the deeper partitions (speed-02) through
chains of single-fanout buffers, and the long west trunk is a smaller share
of each path. ``scripts/bicm_hold_cells.py``:

=========================== ============= ============= =============
BICM input trunks           1.4           1.5, one set  1.5, scaled
=========================== ============= ============= =============
hold cells                  150           81            82
of them dlygate4sd3_1       53            31            29
BICM inputs' hold at fast   +0.291 ns     +0.168 ns     +0.143 ns
=========================== ============= ============= =============

Hold at the BICM inputs now stands 0.04 ns above the flow's margin of 0.1 ns,
against 0.19 ns in 1.4. The hold cells in all rose from 366 to 602, on paths
inside the register block: see speed-05.
