area-04: the pilot map's SRAM at the strip's east end
=====================================================

area-03 left the 247.2 um strip congested over the pilot map's SRAM, which
stood in the middle of the strip (x = 1,720 to 2,504 um), between the
preamble buffers' two SRAMs at the west end and the full-height part of the
strip. Every wire from the preamble and the BICM pins to the rest of the
strip crossed the 46 um band above it, and ``u_slice2``'s pins came down
onto the same band.

The pilot map's SRAM now stands at the strip's east end (``pilot_x`` of
3,184.8 um in ``flow/nfb_top/setup.tcl``), its east halo on the core's edge,
so no rows lie beyond it. The strip between x = 1,619 and 3,175 um is then
one full-height block, under ``u_slice2``'s pins and the IFFT channel, and
the preamble's traffic reaches it without crossing another SRAM's band. The
pilot map's capture registers keep their band, which now carries only the
pilot map's own nets and part of ``u_slice3``'s pins (x = 3,120 to
3,540 um), and which no through traffic uses.

Three builds followed, each from the same synthesized netlist to the routed
layout with 8 threads:

1. the SRAM moved, the strip as in area-03 (247.2 um);
2. the strip at 246.94 um, which puts the notch edge exactly on a row of
   the top, and the ECO rule of area-05;
3. the preamble builder's spare group moved off the SRAM's band (below).

Results
-------

=====================================  ================  ================  ================  ================
figure                                 pilot SRAM mid    1. moved          2. 246.94 um      3. spare group
=====================================  ================  ================  ================  ================
global routing, edges over capacity    1,529             12                37                16
tracks over capacity                   2,284             12                38                16
strip utilization at placement         62.1%             61.6%             61.9%             61.9%
instances at placement                 14,605            14,311            14,405            14,394
standard cells at finish (um2)         337,569                             336,177           334,425
hold buffers                           664                                 280               366
wire length (um)                       1,909,152         1,640,470         1,657,688         1,648,488
setup / hold, routed (ns)              +0.076 / +0.132   +0.594 / +0.090   +0.497 / +0.094   +0.991 / +0.069
=====================================  ================  ================  ================  ================

The routed figures of builds 2 and 3 are sign-off's slack check (``--only
slack,electrical,clocks``, which passed); build 1's are the flow's routed
stage. Flat timing with the partition of area-02 read +0.477 ns setup and
+0.091 ns hold on build 2, +0.477 ns and +0.069 ns on build 3, every
partition budget within its limits in all four instances (384 of 384
comparisons). The wire length falls by 14%, and the worst paths are
no longer the preamble's. Flat timing's worst setup now lies inside a
partition (+0.477 ns), as the partition's own sign-off has it (+0.476 ns).

Cells by kind
-------------

``make area-breakdown BLOCK=nfb_top STAGE=finish`` on release 1.3's top and
on build 3, count / um2:

=========================================  =================  =================
kind                                       1.3                build 3 (1.4)
=========================================  =================  =================
synthesized, scan flops                    3,119 / 198,174    3,119 / 198,165
synthesized, clock gates                   360 / 11,104       360 / 11,104
synthesized, other logic, ties, flops      6,308 / 60,008     6,117 / 58,946
placement and setup repair buffers         2,539 / 17,197     2,369 / 16,357
design repair, fanout, slew, capacitance   206 / 2,294        258 / 2,665
design repair, wire length                 193 / 2,811        232 / 3,398
rebuilt logic                              45 / 397           11 / 109
hold buffers                               297 / 2,820        366 / 3,752
delay cells for the minimum input budget   123 / 1,845        101 / 1,568
clock tree                                 696 / 12,209       656 / 11,353
reset tree                                 119 / 1,863        119 / 1,863
repeaters at partition pins                492 / 9,682        492 / 9,682
diodes at partition pins, antenna repair   502 / 2,732        501 / 2,727
port and scan output buffers               239 / 1,797        264 / 1,965
spare cells                                539 / 7,557        528 / 7,403
tie cells split per pin                    463 / 3,360        464 / 3,368
all standard cells                         16,240 / 335,849   15,957 / 334,425
=========================================  =================  =================

The strip is 13 um shorter, yet the cells barely change: there are fewer
repair buffers and tree cells, and more wire-length repeaters and hold
buffers. The synthesized logic is 191 cells smaller, from the new partition
abstract (area-03). The chip draws 40.099 mW with the SRAM in the middle (the 247.2 um
strip, each partition at 7.534 mW) and 39.716 mW with build 3, against
39.835 mW in 1.3, so the top's own logic takes 9.963 and 9.580 mW against
9.921 mW (sign-off's power check; build 3's from release-1.4).

The spare check
---------------

Build 2 failed two items of ``make check-spares``:

::

  FAIL  spare groups: 47, the plan's 48 at least
  FAIL  region preamble: a group 63.9 um from the centre of 887 instances at (1365, 151), within 40 um

The preamble's cells now split between the band over its own SRAMs (its
buffers' SRAM side, ``u_preamble.g_buffer*`` and ``u_preamble.captured*``,
413 cells) and the strip east of them (the builder: queue, mapper, labels,
473 cells), and their centre fell over the second SRAM, 50 um below the
band's first row. The SRAM side already has the capture groups at each
SRAM. The preamble's region therefore leaves those names out, both in the
flow (``spare_regions``, whose patterns may now list names to leave out) and
in the check (``u_preamble\.(?!g_buffer|captured)``). On build 2's layout
the narrowed check still fails (59.6 um from the builder's centre at
(1847, 101)); build 3 places the group 12.0 um from it:

::

  pass  spare groups: 48, the plan's 48 at least
  pass  spare area share 2.23%, the plan's 1.5 to 2.5%
  pass  every one of 14928 logic cells within 150 um of a group (farthest 135.3 um ...; 0 beyond)
  pass  region preamble: a group 12.0 um from the centre of 473 instances at (1847, 101), within 40 um

Build 3 is the layout of release 1.4, and its power and the rest of
sign-off are in release-1.4.

Hold buffers vary with the draw: 280 in build 2 and 366 in build 3, most of
them (166 in build 3) on the BICM edge skids' inputs. Those registers are
clocked 0.10 to 0.12 ns after the register that the port budgets count from
at fast, and the ports' minimum budget is 0 ns. In build 3's routed layout
the skid's ``spare_cell[3]`` input carries two delay cells (0.365 ns) and has
+0.343 ns of hold. The two cells stand ahead of the net's split, which also
feeds the skid's ``out_cell[3]`` through two gates (``_10610_`` and
``_10611_``), so they pad both registers for the one that needs it.

Not run: a search over other SRAM orders, such as the pilot map's SRAM at
the west end, which would put it under the BICM pins.
