area-01-breakdown: where the area of release 1.3 goes
=====================================================

Release 1.3 places 339,327 um2 of standard cells in each partition and
335,849 um2 in the top, beside the SRAMs and the four partitions. This record
breaks both levels down from the layouts of release-1.3.
The new ``scripts/area_breakdown.py`` was run at ``55e175b`` on each level's
final DEF, its synthesized netlist, the kit's cell LEF, the SRAM LEF and, for
the top, the partition's abstract. It sorts every standard cell into a kind,
splits the outline into core, margins, SRAMs, halos and rows, and stops
unless the kinds add up to the DEF's standard-cell area to 1 um2. They add
up exactly at both levels. With the macros the cells come to 737,927 and
5,486,956 um2, the cell areas that ``runs/runs.csv`` records for
release-1.3.

Running it
----------

You give the script one DEF, the netlist that synthesis wrote for the same
level and every LEF whose masters the DEF or the netlist uses. With
``--floorplan-log`` the core is the box of the floorplan log's
``IFP-0101`` line. Without it the script takes the rows' extent, which for
the partition stops under the north SRAMs (892,511 um2, the figure of the
placer's ``DPL-0006`` lines). On the L the core's inner edges are set in by
the west and south margins. ``--strip-height`` adds the top's strip, channels
and arm, ``--trace KIND`` follows the cells of one added kind through the
DEF's nets, and ``--json`` writes every figure under fixed keys. The script
stops on a missing file, a DEF without DIEAREA, ROW or COMPONENTS, an
unparsed component, a master missing from the LEFs, and an added cell of
no known kind (unless ``--allow-other``).

::

  B=<release 1.3 build>
  python3 scripts/area_breakdown.py --def $B/nfb_slice/finish.def \
    --netlist $B/nfb_slice/synth/nfb_slice.v \
    --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    --floorplan-log $B/nfb_slice/floorplan.log --trace rebuffer --trace split_ties
  python3 scripts/area_breakdown.py --def $B/nfb_top/finish.def \
    --netlist $B/nfb_top/synth/nfb_top.v \
    --lef .../sg13g2_stdcell.lef --lef .../RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    --lef $B/nfb_slice/abstract/nfb_slice.lef --floorplan-log $B/nfb_top/floorplan.log \
    --strip-height 260 --trace rebuffer --trace hold --trace early_delay --trace split_ties

  area_breakdown: kinds add up to the DEF's 339,327 um2 of standard cells
  area_breakdown: kinds add up to the DEF's 335,849 um2 of standard cells

On a copy of the partition's final DEF with one master renamed, the script
stopped as it should::

  area_breakdown: 1 masters of the DEF are missing from the LEFs: sg13g2_inv_9      (exit 1)

It stopped likewise on a DEF cut off inside COMPONENTS, on a broken
component line and on an added cell of no known name. ``make area-breakdown
BLOCK=... STAGE=...`` runs it on a stage of the build, and CI runs it on
both levels' final DEFs.

Each run takes about 2 s. The same commands were run on the floorplan,
place, cts, grt and drt DEFs of both levels for the counts by stage below.

Outline
-------

========================================  ===========  =============
area (um2)                                partition    top
========================================  ===========  =============
die                                       1,175,200    6,237,520
notch (bounding box outside the L)                     2,534,400
core                                      1,155,874    6,204,579
core margins (die minus core)             19,326       32,941
SRAMs                                     398,599 (5)  450,307 (3)
SRAM halos, 10 um ring within the die     45,771       35,615
partitions                                             4,700,800 (4)
rows                                      718,306      841,045
macros and halos inside the core          431,512      5,176,008
core outside rows, macros and halos       6,056        187,525
of it in the partitions' 10 um keep-outs               150,165
of it under hard placement blockages      64           0
of it elsewhere (row ends, pockets)       5,992        37,361
macros and halos outside the core         12,859       10,714
rows free of standard cells               378,979      505,196
fill cells                                378,979      505,196
========================================  ===========  =============

Rows, the macros and halos inside the core and the unused core add up to the
core. The finish stage fills every free site, so the fill equals the free
row area. In the partition the two blocked channels between the north SRAMs
lie almost wholly under the halos (64 um2 is left), and the rest of the
unused core is slivers between the halos and the row grid. In the top the
rows stop 10 um from every partition, as the floorplan's ``cut_rows``
leaves them, and that ring is most of the unused core. Halos reach past the
core at both levels, and the top's SRAMs stand on the die's south edge,
partly in the core margin.

Pin regions take no area of their own. The partition's 126 signal pins lie
on its south edge between the two south SRAMs, from x = 440 to 860 um, in
the 3.78 um core margin, and their port registers stand in the rows above
them. The top's BICM pins lie on the strip's west edge above the preamble
SRAM's halo, the IFFT pins on the notch's south edge at the mouth of the
channel between ``u_slice2`` and ``u_slice3``, and the register port, scan,
clock and reset pins on the south edge beside the SRAMs' halos, each with
its buffer in the nearest row.

Standard cells by kind
----------------------

A cell is synthesized when its name is in the synthesized netlist, and
added by layout otherwise. Added cells are sorted by name prefix, except
that a tie cell not in the netlist is a split tie whatever its name, since
repair names each tie after the load it feeds (``rebuffer1_3570``).

============================================  =========  =======  =====  ======  =======  =====
                                              partition                  top
kind                                          cells      um2      share  cells   um2      share
============================================  =========  =======  =====  ======  =======  =====
scan flops (``sg13g2_sdf*``)                  3,219      204,454  60.3%  3,119   198,174  59.0%
plain flops                                   1          49       0.0%   4       196      0.1%
clock gates                                   416        12,831   3.8%   360     11,104   3.3%
ties                                          0          0               16      116      0.0%
other logic                                   8,853      84,410   24.9%  6,288   59,696   17.8%
all synthesized                               12,489     301,744  88.9%  9,787   269,286  80.2%
port buffers                                  124        1,116    0.3%   234     1,753    0.5%
scan output buffers                           3          25       0.0%   5       44       0.0%
placement and setup repair (``rebuffer*``)    2,110      14,401   4.2%   2,539   17,197   5.1%
design repair, fanout (``fanout*``)           101        755      0.2%   107     973      0.3%
design repair, slew (``load_slew*``)          20         214      0.1%   99      1,321    0.4%
design repair, wire length (``max_length*``)  0          0               193     2,811    0.8%
rebuilt logic (``remap*``)                    82         746      0.2%   45      397      0.1%
hold buffers                                  0          0               297     2,820    0.8%
delay cells for the minimum input budget      0          0               123     1,845    0.5%
clock tree                                    585        10,335   3.0%   696     12,209   3.6%
reset tree                                    0          0               119     1,863    0.6%
repeaters at partition pins                   0          0               492     9,682    2.9%
diodes at partition pins and loads            0          0               492     2,678    0.8%
antenna repair diodes                         3          16       0.0%   10      54       0.0%
spare cells                                   506        7,094    2.1%   539     7,557    2.3%
tie cells split per pin                       397        2,881    0.8%   463     3,360    1.0%
all added                                     3,931      37,583   11.1%  6,453   66,563   19.8%
all standard cells                            16,420     339,327         16,240  335,849
============================================  =========  =======  =====  ======  =======  =====

No cell fell into "other", and neither DEF holds a ``max_cap*``, ``wire*``,
``split*``, ``clone*``, ``clkload*`` or ``clock_delay_*`` cell. The
synthesized cells changed on their way from the netlist to the layout:

=============================  =========  =======  ======  =======
                               partition           top
synthesized cells (LEF sizes)  cells      um2      cells   um2
=============================  =========  =======  ======  =======
in the netlist                 13,113     258,563  10,596  229,133
removed by layout              624        -5,264   809     -6,733
scan swap of the flops         3,219      +46,753  3,119   +45,378
scan swap of the clock gates   382        +1,386   329     +1,194
resized (up and down)          98         +305     154     +314
in the layout                  12,489     301,744  9,787   269,286
=============================  =========  =======  ======  =======

Synthesis reports 657,083.4 um2 for the partition with its SRAMs
(``FLOW-040``) from the Liberty areas. The LEF sizes give 79 um2 more for the
standard cells.

Where the added cells appear
----------------------------

Counts of each kind in the stage DEFs:

======================  =========  =======  =======  =======  =======  =======
partition               floorplan  place    cts      grt      drt      finish
======================  =========  =======  =======  =======  =======  =======
synthesized             13,113     12,540   12,489   12,489   12,489   12,489
port buffers                       124      124      124      124      124
scan output buffers                4        3        3        3        3
``rebuffer*``                      2,166    2,110    2,110    2,110    2,110
``fanout*``                        116      101      101      101      101
``load_slew*``                     11       20       20       20       20
``remap*``                         35       82       82       82       82
clock tree                                  585      585      585      585
antenna repair diodes                                1        3        3
spare cells                        506      506      506      506      506
split ties                         397      397      397      397      397
cells and macros (um2)  705,273    728,212  737,912  737,916  737,927  737,927
======================  =========  =======  =======  =======  =======  =======

======================  =========  =========  =========  =========  =========  =========
top                     floorplan  place      cts        grt        drt        finish
======================  =========  =========  =========  =========  =========  =========
synthesized             10,596     9,872      9,787      9,787      9,787      9,787
port buffers                       234        234        234        234        234
scan output buffers                5          5          5          5          5
``rebuffer*``                      2,679      2,539      2,539      2,539      2,539
``fanout*``                        113        107        107        107        107
``load_slew*``                     118        99         99         99         99
``max_cap*``                       1          0          0          0          0
``max_length*``                    193        193        193        193        193
``remap*``                         0          45         45         45         45
hold buffers                       1          87         297        297        297
early delay cells                             123        123        123        123
clock tree                                    696        696        696        696
reset tree                         119        119        119        119        119
partition repeaters                492        492        492        492        492
partition diodes                                         492        492        492
antenna repair diodes                                    7          10         10
spare cells                        506        539        539        539        539
split ties                         463        463        463        463        463
cells and macros (um2)  5,426,707  5,468,199  5,482,404  5,486,940  5,486,956  5,486,956
======================  =========  =========  =========  =========  =========  =========

The last line equals each stage's ``cell_area_um2`` in its summary.

Placement and setup repair buffers. The partition's 2,166 ``rebuffer*``
buffers all appear at placement, where the placer's timing-driven mode
repairs the design between its iterations and setup repair follows
(``RSZ-0040 Inserted 58 buffers``):

::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 15326.238 um^2 (+5.06%)
  [INFO GPL-1013] Total timing-driven delta area: 15665.53 (+5.17%)

The top's placer adds ``20105.367 um^2 (+7.43%)`` the same way. Setup repair
at the tree stage then removes some (``RSZ-0059 Removed 242 buffers``,
``RSZ-0040 Inserted 180 buffers`` in the partition). Two more cells of the
partition's place DEF carry the prefix, ``rebuffer1_3570`` and
``rebuffer136_3961``, but they are split ties named after rebuffer loads, so
2,168 names begin with ``rebuffer``. ``--trace rebuffer`` shows which nets
the finished buffers sit on:

===================================================  =========  =====  =====  =====
                                                     partition         top
driver of the buffered net                           cells      um2    cells  um2
===================================================  =========  =====  =====  =====
``scan_en`` port                                     592        3,910  580    3,801
reset multiplexer (``rst_n``, ``scan_mode``, sync)   431        3,161  22     169
tie-high on the reset pins of registers without one  81         572    513    3,382
all other nets (registers and logic)                 1,006      6,758  1,424  9,845
===================================================  =========  =====  =====  =====

The first three are high-fanout nets that the library limits
(``default_max_fanout : 8;``). The top's reset runs through its own tree,
so few of its rebuffers sit there. The tie-high is one cell in each netlist
that holds the reset pins of every register without a reset, and the placer
built a tree of 513 buffers in the top for that constant.

To see what the placer's repair replaces, the partition was laid out twice
more from a work tree of ``55e175b``, both times with the die 873.18 um high
in place of 904 um. One run kept the flow as it stands. The other added
``-keep_resize_below_overflow 0`` to both global placements and stopped
after global routing. With the placer's repair off, ``repair_design`` finds
and buffers the violations itself.

::

  [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
  [INFO RSZ-0034] Found 107 slew violations.
  [INFO RSZ-0035] Found 124 fanout violations.
  [INFO RSZ-0036] Found 5 capacitance violations.
  [INFO RSZ-0038] Inserted 1836 buffers in 476 nets.
  [INFO RSZ-0042] Inserted 480 tie sg13g2_tiehi instances.

===================================  =========  =======  ==========  =======
partition 873.18 um high,            repair on           repair off
grt DEF                              cells      um2      cells       um2
===================================  =========  =======  ==========  =======
cells and macros                                739,738              741,336
``rebuffer*``                        2,078      14,223   537         3,306
``fanout*``                          86         626      228         1,658
``load_slew*``                       17         165      1,066       8,087
``max_cap*``                         0          0        13          94
split ties                           398        2,889    874         6,343
synthesized cells removed by layout  570        4,814    295         2,428
clock tree                           621        12,472   588         10,369
setup WNS at placement (ns)          0.403               0.402
hold WNS at placement (ns)           0.066               0.022
===================================  =========  =======  ==========  =======

The run without the placer's repair ends 1,598 um2 larger, but not through
its buffers or its clock tree, which take less area. It splits the tie-high
on the reset pins into 480 tie cells where the placer's run buffers it, and
it keeps more of the synthesized cells.

Design repair. The top's 193 ``max_length*`` repeaters come from the
length-limited ``repair_design`` that place runs on the strip's wires to
the pin repeaters (``RSZ-0037 Found 214 long wires``, ``RSZ-0038 Inserted
271 buffers in 235 nets``). ``fanout*`` and ``load_slew*`` appear at
placement, where ``repair_design`` runs once in the partition (``RSZ-0038
Inserted 159 buffers in 151 nets``) and twice in the top, and the tree stage
changes their counts a little.

Split ties. ``repair_tie_fanout`` puts a tie cell at each tied pin
(``RSZ-0042 Inserted 391 tie sg13g2_tielo instances``, ``6 tie sg13g2_tiehi``
in the partition, 459 and 4 in the top). ``--trace split_ties`` finds nearly
all of them on the SRAMs' BIST pins: 32 on ``A_BIST_BM`` and 32 on
``A_BIST_DIN`` of each partition SRAM and 9 on its ``A_BIST_ADDR``, 128 and
128 on the two preamble buffers' and 64 and 64 on the pilot map's.

Clock tree, port buffers, spares. The partition's tree is 579 register
tree buffers and 5 on the SRAM branch (``CTS-0018``) with its root. The
top's is 658 for ``clk``, 29 for ``reg_clk`` and 6 for the SRAMs, with
three roots. Port buffers are ``buffer_ports``' (``RSZ-0027 Inserted 52``
and ``RSZ-0028 Inserted 72`` in the partition) and, in the top, three more
beside pins (``place: 264 port buffers beside their pins, 3 of them added``).
The spares are 46 groups at placement and, in the top, three more at the
tree stage (``layout: 3 spare groups added to 46, 33 cells, 463 um2``).

Partition pins. The top puts a repeater at each of its 492 partition pins
(``partition_repeaters 492``) and a diode beside each partition input and
each gate a partition drives (``route: 492 diodes at the partitions' pins
and loads``), since the abstract states no antenna areas. Antenna repair adds
7 diodes at global routing and 3 in detailed routing.

Early delay cells. The tree stage puts 123 delay cells ahead of the
partitions' input repeaters until no input arrives before the minimum
budget (``cts: round 4, earliest partition input 0.350 ns after the mean,
0 short of 0.350 ns``). By ``--trace early_delay`` 75 of them delay the BICM
cells and valids from the slice skids into the partitions, 17 the scan
inputs of ``u_slice1`` to ``u_slice3``, and 31 the configuration writes
(``u_regs.cfg_*``) and the scheduler's requests, 29 of these into
``u_slice3``.

Hold buffers. The top's 297 come from placement (1), the tree stage (86)
and global routing (``RSZ-0032 Inserted 210 hold buffers``). The partition
has none. ``--trace hold`` groups them by the registers they feed:

===============================================  =====  ===========================================
registers fed                                    cells  fed from
===============================================  =====  ===========================================
``u_regs.cfg_captured[*]``                       64     ``u_slice2`` and ``u_slice3`` ``cfg_rdata``
``u_merge.pair_high[*]``, ``pair_low[*]``        69     selectors of the partitions' ``cell_iq``
``g_stream[*].u_edge_skid``, ``u_l1_edge_skid``  80     BICM ports, some through skid logic
``u_reg_port.access_*``                          41     ``reg_wdata``, ``reg_addr``, ``reg_write``
``scan_out`` ports                               24     the partitions' ``scan_out``
13 other register groups                         19     scattered
===============================================  =====  ===========================================

The 24 on the scan outputs sit between the partitions' ``scan_out`` pins and
the top's ports.

The top's strip, channels and arm
---------------------------------

=================================================  ======  ==========
figure                                             cells   area (um2)
=================================================  ======  ==========
strip, y below 260 um over the die's width                 1,034,800
SRAMs with their halos inside the strip                    485,922
free area of the strip                                     548,878
cells in the strip, spares aside                   14,359  311,057
spare cells in the strip                           394     5,679
channels, core above the strip outside partitions          418,419
rows in the channels                                       253,111
arm's band, x 0 to 1300 um, y 2148 to 2204 um              72,800
rows in the band                                           54,034
cells in the channels                              1,487   19,113
cells in the band                                  0       0
=================================================  ======  ==========

The cells in the strip fill 56.7% of its free area, 57.7% with the spares.
The floorplan check's 59.3% (``cells 59.3% of the strip's free 0.549 mm2``)
divides every core cell of the level by the same free area, the channels'
cells included and the diodes left out, and the script gives the same 59.3%
when it counts that way. The channels hold the 492 partition repeaters, the
492 partition diodes, 136 of the ``max_length*`` repeaters, 145 spare cells,
the 123 early delay cells, 22 clock buffers, 45 port buffers at the IFFT
pins, 21 rebuffers, 8 antenna diodes and 3 slew buffers. No cell stands in
the 56 um band above ``u_slice0``.

Candidates
----------

Each kind with its cause as found here, in um2 of the finished layouts:

=======================================  =========  =======  ===================================================================
kind                                     partition  top      cause
=======================================  =========  =======  ===================================================================
scan swap                                +46,753    +45,378  every register but the synchronizers' first stages is a scan flop
rebuffers on ``scan_en``                 3,910      3,801    the enable's fanout under the limit of 8, with no setup check on it
rebuffers on the reset multiplexer       3,161      169      the partition has no reset tree like the top's
rebuffers on the tie-high of reset pins  572        3,382    the placer buffers this constant as a net of high fanout
rebuffers on data nets                   6,758      9,845    timing-driven placement and setup repair
clock tree                               10,335     12,209   ``buf_4`` and ``buf_8`` at 8 sinks a leaf, and the SRAM branches
repeaters at partition pins                         9,682    the partitions' port budgets
spare cells                              7,094      7,557    the plan's spare groups at about 2% of the cell area
split ties                               2,881      3,360    one tie cell per SRAM BIST pin
hold buffers                                        2,820    register port, BICM edge skids, merge, read data, scan outputs
wire-length repeaters                               2,811    wires over 1,000 um from the strip to the pin repeaters
diodes at partition pins and loads                  2,678    the abstract states no antenna areas
reset tree                                          1,863    the top's core reset at eight loads a buffer
early delay cells                                   1,845    the partitions' minimum input budget of 0.3 ns and 0.05 ns margin
partition keep-outs without rows                    150,165  rows cut 10 um from every partition
arm's band without cells                            72,800   the 56 um between ``u_slice0`` and the die's top edge
=======================================  =========  =======  ===================================================================

Not checked
-----------

The effect of removing any kind on timing, hold or routing was not run. The
comparison with the placer's repair off was made on a partition 873.18 um
high, not on the release's 904 um, and that run stopped after global
routing. The traces follow the finish DEFs' nets through single-input cells
and one level of logic only, so the merge's hold buffers are traced to the
``a22oi_1`` selectors whose inputs are the partitions' ``cell_iq`` and
``u_merge.tag_delay``, not further. Each chain of hold buffers counts once,
under all the register groups it feeds together. The script was not run on
1.2's layouts.
