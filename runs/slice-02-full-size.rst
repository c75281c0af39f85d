slice-02-full-size: first synthesis at full size, to GDS and views
==================================================================

This run synthesized the committed slice RTL (commit f33355f) and took it
through every stage to the GDS and the abstract views, with 8 threads.

Synthesis
---------

======================================  ========
figure                                  value
======================================  ========
cells                                   16,987
buffers and ties                        903
SRAMs                                   5
other cells                             16,079
registers                               3,209
clock gates                             32
cell area without SRAMs (um2)           283,067
======================================  ========

The plan estimated 26,000 cells. With the SRAMs and the scan flops (14.5 um2
more each) the floorplan starts at 728,370 um2, so the die was sized again for
63% of the core at the floorplan: 1300 x 904 um in place of 1300 x 960 um. The
width stays, since the three north SRAMs take 1,250 um of it.

Timing after placement
----------------------

At the slow corner with 5% derates and 0.23 ns of setup uncertainty, ideal
clocks, the placement has WNS +0.403 ns and TNS 0, against a goal of -0.38 ns.
The worst paths are the SRAM reads, with the capture registers at their pins:

::

  u_slice_mem.u_banks.bank[2].u_sram.u_macro/A_CLK -> A_DOUT[8]   6.724
  u_slice_mem.u_banks.capture[72]$_DFF_PP0_/D                     6.725
  library setup time                                              -0.335
  slack                                                            0.403

The port paths have room: the worst input (``req_lanes[1]`` to its port
register) has +0.854 ns, the worst output (``bicm_ready``) +0.729 ns, and the
shortest input hold +0.349 ns.

Stages
------

=========  ========  ========  =========  ========  =====  ==========
stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)
=========  ========  ========  =========  ========  =====  ==========
floorplan                                                  728,370
place      +0.403    0.000     +0.091                      740,539
cts        +0.286    0.000     +0.108                      749,920
grt        +0.457    0.000     +0.102     0                749,920
drt        +0.439    0.000     +0.103     0         0      749,931
finish     +0.439    0.000     +0.103                      749,931
=========  ========  ========  =========  ========  =====  ==========

After the tree the SRAM clock pins are 0.506 ns ahead of their capture
registers at the slow corner (one delay buffer ahead of the register tree),
and the port registers lie within 0.018 ns of the mean arrival. The register
tree has 538 buffers, 0.91 to 0.98 ns of latency and 73 ps of skew. From the
detailed routes on, timing is on extracted wires. The shift mode at the finish
stage has +5.832 ns of setup and +0.103 ns of hold. The floorplan check
(``scripts/check_slice_floorplan.py``) passes on the placed and the final
layout: 20 checks, with four chains of 802 flops.

Not checked here: sign-off's own timing, DRC and LVS, and IR drop. The abstract
views (slow, typ, fast) were written but not yet used at the top.
