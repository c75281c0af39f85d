speed-05: the top's repairs at 150 MHz
======================================

Three things changed in the top's flow after the first 150 MHz builds, each
found in a build's reports and each judged by sign-off's slack check.

Setup repair at the global routes
---------------------------------

At the global routes 12 ends of the top missed setup on the estimated wires.
The router's repair met them by sizing all cells together, and its log says
so (RSZ-9969): it sized 425 cells, 421 of them up, most on paths that met.
Held to the cells of failing paths by the tool layer's option
(``global_route_setup_options`` in ``tools/hooks.tcl``), it sized 45:

======================================= ============== ==============
top at 6.667 ns                         all cells      failing paths'
                                                       cells only
======================================= ============== ==============
cells sized at the global routes        425 (421 up)   45 (44 up)
hold cells inserted there               437            435
setup at slow, sign-off (ns)            +0.534         +0.585
hold at fast, sign-off (ns)             +0.089         +0.089
standard-cell and partition area (um2)  5,339,403      5,338,148
======================================= ============== ==============

The hold cells did not fall with the sizing, so the sized cells were not
what made them.

The top's hold cells
--------------------

The top has 600 hold cells against 366 in release 1.4. Before the hold
repair at the global routes, 68 ends lie under the flow's 0.1 ns margin at
fast, and all of them meet hold (the least +0.04 ns, on
``g_stream[1].u_edge_skid.spare_cell``). The repair pads them and their
neighbours with 435 cells, mostly ``sg13g2_buf_1``. The register pins behind
a hold cell, by register group:

=================================== ====== ======
registers                           1.4    1.5
=================================== ====== ======
``u_regs.active_bank``              0      133
``u_regs.cfg_captured``             21     57
BICM edge skids, spare and output   93     69
``u_merge.pair_high``               0      46
``u_regs.g_field`` values           0      38
register port data and address      33     32
all                                 244    418
=================================== ====== ======

The new ones are paths inside the register block and the merge whose
capture registers sit behind clock gates and whose launch registers do not.
The top's tree is 0.7 ns deeper in 1.5 (mean latency 3.04 ns at slow against
2.35 ns), since it balances the deeper partitions, and the gated branches
land up to 0.1 ns after their sources at fast. These paths have 1.0 ns or
more of setup slack at 6.667 ns, so the padding costs area (5,262 um2, 1.6%
of the top's standard cells, against 3,752 um2) and some power, not timing.
A smaller hold margin gave more buffers in release 1.4 (area-05) and was not
tried again.

Early partition inputs
----------------------

The tree stage delays partition inputs that arrive before the partition's
0.3 ns minimum budget, and leaves a pin alone where the delay would push its
latest arrival too near the 5.167 ns maximum. At 6.667 ns the room it asked
for, 1 ns, left all eleven scan inputs of the partitions alone, and flat
timing read ``u_slice3/scan_in[3]`` at 0.272 ns after the mean at fast. The
first delay cell is a ``sg13g2_dlygate4sd1_1`` of about 0.2 ns at slow, so
0.5 ns of room is enough:

=================================== ============ ============
                                    1 ns room    0.5 ns room
=================================== ============ ============
inputs left alone                   11           6
delay cells                         97           101
earliest scan input, flat (ns)      0.272 (fail) 0.406
flat budget misses                  1            0 of 402
=================================== ============ ============
