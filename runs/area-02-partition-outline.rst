area-02: the partition's outline at 63%
=======================================

Release 1.3 synthesizes the partition to 13,113 cells, and with its scan
flops and SRAMs the floorplan holds 705,273 um2. In the 1,300 x 904 um
outline of release 1.2 that is 61.0% of the core. The width stays at
1,300 um, because the three north SRAMs of 416.64 um take 1,250 um of it. At
63% the core needs 705,273 / 0.63 = 1,119,481 um2, and over the core's width
of 1,290.4 um that is 867.5 um of height, 229.5 rows of 3.78 um. The core
takes whole rows, so it holds 229 (865.62 um, 63.1%), and with the margins of
3.78 um the die is 873.18 um high.

Two heights were built from the 1.3 netlist, each from the floorplan to the
abstract views in a worktree of its own, with 8 threads:

- 873.18 um, the rows and margins alone;
- 875.1 um, 1.92 um more above the north SRAMs, so that the top's notch edge
  falls on a row of the top (area-03).

Both core boxes hold the same 229 rows, so the floorplan's figure is 63.1% in
each, and the north SRAMs sit on the core's top edge. Everything else in the
flow stayed as in 1.3.

Results
-------

Timing is sign-off's slack check (``signoff run signoff/nfb_slice.toml --only
slack`` with its own ``--out``), power sign-off's power check on the
workload, cells by kind ``scripts/area_breakdown.py`` on the final DEF, and
wire length the router's total.

=====================================  ================  ================  ================
figure                                 1.3, 904 um       873.18 um         875.1 um
=====================================  ================  ================  ================
die (um2)                              1,175,200         1,135,134         1,137,630
utilization at the floorplan           61.0%             63.1%             63.1%
utilization at placement (check)       63.0%             65.2%             65.3%
instances at placement                 15,904            15,879            16,032
standard cells at finish (um2)         339,327                             340,472
of them synthesized                    301,744                             302,473
of them added by layout                37,583                              37,999
rows free of cells (um2)               378,979                             338,817
wire length (um)                       943,149           940,713           939,345
setup / hold at sign-off (ns)          +0.532 / +0.107   +0.495 / +0.112   +0.476 / +0.121
power on the workload (mW)             7.478                               7.534
=====================================  ================  ================  ================

Global routing reported no edge over its adjusted capacity at any height,
and the router ended with no violations. The cells that layout adds barely
change with the outline:

=========================================  ===============  ===============
added cells at finish, count / um2         1.3, 904 um      875.1 um
=========================================  ===============  ===============
placement and setup repair buffers         2,110 / 14,401   2,138 / 14,566
clock tree                                 585 / 10,335     642 / 11,697
spare cells                                506 / 7,094      506 / 7,094
tie cells split per pin                    397 / 2,881      398 / 2,889
port and scan output buffers               127 / 1,141      128 / 989
design repair, fanout and slew             121 / 969        99 / 764
rebuilt logic                              82 / 746         0 / 0
antenna diodes                             3 / 16           0 / 0
=========================================  ===============  ===============

The logic band between the north and south SRAMs is 29 um shorter, and the
setup slack drops by 56 ps. The worst path is still a register into a scan
output under its functional budget, now ``u_regs.read_data[0]`` to
``scan_out[1]`` (``config_select`` in 1.3). Power rises by 0.056 mW (0.7%),
0.055 mW of it in the clock tree's cells (2.644 to 2.699 mW by
``scripts/power_breakdown.py``), which has 57 more buffers. Both stay inside
the release's goals of +0.10 ns and 7.70 mW.

The 875.1 um outline is kept. It costs 2,496 um2 over 873.18 um, 0.2% of the
die, and saves the top a reshaped strip (area-03).

What area-01 offered at this level
----------------------------------

area-01 found no added cell without a cause in the partition. The 2,138
repair buffers answer the library's fanout limit of 8 and its slew limits
(592 on ``scan_en``, 431 on the reset multiplexer, 81 on the tie-high of the
registers without a reset, the rest on data nets): a run with the placer's
own repair turned off (``-keep_resize_below_overflow 0``) at 873.18 um had
``repair_design`` find 107 slew and 124 fanout violations and end 1,598 um2
larger at global routing. A tie cell per load in place of the tie-high's
tree would take more cells than its 81 buffers. The partition has no hold
buffers, and its ECO on the routed layout did not run.

Not run: a partition taller than 875.1 um, and the routed stages of the
repair-off layout.
