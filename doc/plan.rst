Nitratine-FB plan
=================

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2. One layout serves two speed grades, 150 MHz
(6.667 ns) and 130 MHz (7.692 ns), and is signed off at 150 MHz. It sends one 8 MHz C2 signal (4K FFT,
3,408 carriers) to an IFFT neighbour, P = 2 carriers of 24-bit I/Q a cycle. Four
partitions (``nfb_slice``, hardened once and placed four times) each build one
data slice of up to 840 carriers, time-interleaved over four symbols. The top
(``nfb_top``) places the slices around notches, adds the pilots, builds the
preamble from L1 part 2 cells and merges everything into the output stream.

The ports, registers and behaviour are specified in *Nitratine-FB interface*,
and the partition's hand-off to the top in *Nitratine-FB partition
integration*. Release 1.5 changed only the preamble builder's port count,
whose registers and next states are unchanged; release 1.7 adds the memory
test. With the memory test idle and scan off, the preamble builder and its
SRAM wrappers still equal release 1.4's (``make preamble-equivalence``).

Data flow
---------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - intake
     - Skid register on ``bicm_*`` and a 16-cell FIFO.
   * - packetizer
     - Opens a FECFrame at a start cell, emits the 16 header cells, passes
       PLP_FRAME_CELLS data cells, and inserts dummy cells only between frames
       when BICM runs dry and the slice would fall behind.
   * - time interleaver
     - In-place block of 4N cells. The address steps by a multiplier modulo
       4N - 1, multiplied by 4 at every block, so one memory serves the block
       that is read and the block that is written. Fill positions make each
       symbol's own cell count n_s.
   * - frequency interleaver
     - Bit-reversal with skip into the write half of a ping-pong. The halves
       swap when the read half is drained and the write half is complete.
   * - lane queue
     - Two slots of 16 cells, filled one word (two cells) an access. One slot
       serves the symbol being requested and the other prefetches the next
       complete symbol. Hands out up to P cells a cycle in request order.
   * - mapper
     - Gray-coded QPSK to 4096-QAM levels, per-PLP scale, half-up rounding and
       12-bit saturation, in two pipeline stages.
   * - slice registers
     - Shadow registers for N and n_s with a commit at a named TI block, PLP
       table, counters.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - register port
     - Four-phase ``reg_req``/``reg_ack`` in ``reg_clk``. The request is
       registered in ``reg_clk``, synchronized into ``clk`` and performed on the
       register file there. Address and data cross as qualified data.
   * - BICM input stages
     - A skid register for each of the five streams at the west edge, and a
       second skid register before each partition.
   * - carrier scheduler
     - Walks the raster P carriers a cycle. Reads each carrier's class from the
       pilot map, checks notches and slice ranges, and requests a cell from the
       owning partition, makes a pilot or sends zero. Starts a data symbol only
       when every enabled slice shows ``slice_ready``, and a frame only when an
       L1 block is complete.
   * - preamble builder
     - Writes the L1 cells permuted into two 512 x 64 buffers (even and odd
       words), reads them in order for the preamble and holds off the next
       block while a block is held or read.
   * - merge
     - Two levels of lane multiplexers. The first joins ``u_slice0`` with
       ``u_slice1`` and ``u_slice2`` with ``u_slice3`` near them, the second
       joins those two with pilots, L1 cells and zero. Responses come back at a
       fixed latency, so a delayed copy of the lane owners selects them and
       nothing is reordered. This follows section V of "Hierarchical
       Multiplexing Interconnection Structure for Fault-Tolerant Reconfigurable
       Chip Multiprocessor", where two levels of multiplexers replace a
       crossbar between replicated units.
   * - output queue
     - 16 beats and the output register. The scheduler issues a beat only
       against one of 11 credits, which come back through a register.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - memories
     - macro
     - contents
   * - 5 in each partition (20)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - TI block and FI ping-pong, two cells a word
   * - 1 in the top
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - pilot map, 8 carriers a word, 426 words
   * - 2 in the top
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - preamble buffers, up to 2,840 L1 cells in 710 words

Every SRAM is behind a wrapper that ties the BIST pins inactive and ``A_DLY``
to 1. The bank map and the regions of the five partition banks are given in
*Nitratine-FB interface*, section Banks.

Bank load
~~~~~~~~~

At P = 2 a symbol is 1,704 beats. In that time one partition makes 840 TI
reads, 840 TI writes, 840 FI writes and 420 lane reads, 2,940 accesses of the
8,520 bank cycles (35%). The total is not what binds. Each stream makes at most
one access a cycle to the bank that its address names, so the figure that
matters is how long each stream takes for its own symbol when higher streams
take its bank. The FI writer, last in priority, binds: its symbol must be written
between one swap of the halves and the next, which for the slice at the end of
the raster is about one symbol period.

The reference model (``model/bank_sweep.py``) runs a cycle model of the five
arbiters with the scheduler's request pattern for a slice at the end of the
raster and BICM always offering cells. It sweeps every N from 8 to 840 and every
block order of the TI's multiplier cycle (m = 4^k mod (4N - 1) for every k until
it repeats), 245,636 block orders in all, through the bank map. It also counts
the longest run of consecutive accesses that one stream makes to one bank. The
run takes about 4.5 minutes on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 22 16 20

   * - P
     - bound (cycles)
     - worst symbol (cycles)
     - worst FI writer (cycles)
     - underruns
     - result
   * - 1
     - 3,424
     - 3,408
     - 1,550 (N = 837)
     - 0
     - meets
   * - 2
     - 1,720
     - 1,704
     - 1,615 (N = 837)
     - 0
     - meets
   * - 3
     - 1,152
     - 1,591
     - 1,598 (N = 840)
     - 0
     - misses
   * - 4
     - 868
     - 1,581
     - 1,588 (N = 840)
     - 0
     - misses

At P = 1 and 2 no symbol is ever late, and the memories never hold back the
scheduler. At P = 2 the FI writer finds its bank taken by a higher stream about
a third of the time, and its worst symbol takes 1,615 cycles against a window
of about 1,704, a margin of 5%. At P = 3 and 4 a symbol would have to be
written in about 1,136 or 852 cycles, while the FI writer needs up to 1,598 with
this bank plan. The sizing rule therefore chooses between P = 1 and P = 2
only.

The sweep's cycle model has a single lane queue of 16 cells, where the RTL has
two slots (*Nitratine-FB interface*, section Lane queue), so its figures rest on
the bank arbitration and not on the RTL's exact queue. On the RTL the
testbench's ``workload`` measures 1,712 cycles a symbol at N = 840 and P = 2,
against the bound of 1,720.

================================= ========= ===================
longest run on one bank           digit sum plain w mod 5
================================= ========= ===================
TI stream, any N, any block order 37        672 (N = 840)
FI writer, any n                  10
lane prefetch                     1
================================= ========= ===================

Plain w mod 5 fails because a TI column steps by N/2 words, 420 at N = 840,
which is a multiple of five. With it, whole runs of a block's accesses stay on
one bank, and at N = 840 and P = 2 the worst symbol takes 1,934 cycles against
the bound of 1,720. With the digit sum, a step that carries into the next
base-5 digit moves to another bank.

Request path and latency
------------------------

The requirement is at most 11 cycles from a carrier request to the output. The
path uses 8 with an empty queue and keeps 3 for a retiming stage, should flat
timing ask for one.

===== ===================================================
cycle register
===== ===================================================
0     scheduler request and lane-owner tag (top)
1     partition input register
2     lane queue output
3     mapper levels
4     mapper product
5     partition output register (rounded, saturated)
6     merge first level, in the top strip
7     merge second level, output queue write
8     output register on ``ifft_*``
===== ===================================================

With 11 credits at most 11 beats are between the request register and their
transfer. ``ifft_ready`` can then fall in any cycle without loss, and after a
stall no beat waits longer than the credits allow. The credit comes back
through a register, so a transfer in cycle T allows an issue in cycle T+2 and
full rate needs 10 credits. The eleventh is kept in hand. More credits would
not raise the throughput and would lengthen every request after a stall. The
model's output-stage check (``test_request_latency_bound_with_stalls``) gives a
worst latency of 10 cycles under random stalls, as *Nitratine-FB interface*
defines it in section Measured figures, and 8 without stalls. The testbench
measures the same on the RTL: 10 in ``stalls`` and 8 in ``workload``.

Each path between a top register and a partition register is a single cycle
over up to 2.5 mm, repeated in the top strip or the channels.

Floorplan
---------

The die is drawn as an L around the IFFT neighbour, which holds the north-east
corner. ``initialize_floorplan`` takes the L as a polygon, and every stage of
the top has run on it since top-01-outline. The hand-off LEF will give the L as
its outline (OVERLAP shapes), so that it does not cover the neighbour.

The figures below are those of release 1.4, whose outlines are derived in
section Sizes (area-02 to area-04). Release 1.7's outlines, which the
memory test made taller, are in section Memory test.

============================ ==================== ===========
figure                       size                 area (mm2)
============================ ==================== ===========
bounding box                 3.980 x 2.16204 mm   8.605
notch (IFFT neighbour)       x 1.34 to 3.98,      2.534 (29%)
                             y 1.20204 to 2.16204
L                                                 6.071
limit                                             7.0
============================ ==================== ===========

.. list-table::
   :header-rows: 1
   :widths: 44 18 22 16

   * - region
     - x (mm)
     - y (mm)
     - orientation
   * - top strip (all top logic and its three SRAMs)
     - 0 to 3.98
     - 0 to 0.24694
     -
   * - ``u_slice1``
     - 0 to 1.30
     - 0.28694 to 1.16204
     - R0
   * - ``u_slice2``
     - 1.34 to 2.64
     - 0.28694 to 1.16204
     - R0
   * - ``u_slice3``
     - 2.68 to 3.98
     - 0.28694 to 1.16204
     - MY
   * - ``u_slice0``
     - 0 to 1.30
     - 1.20204 to 2.07714
     - R0
   * - notch (outside the L)
     - 1.34 to 3.98
     - 1.20204 to 2.16204
     -

The L's upper arm is 0.96 mm high, the IFFT neighbour's height, because the
neighbour's footprint does not shrink with the partition. ``u_slice0`` is
0.8751 mm high and stands 40 um above ``u_slice1``, so the arm keeps a band
of 84.9 um between ``u_slice0`` and the die's north edge. The band holds
rows with fill and the grid only. Every unit of the top lies in the strip,
about 0.9 mm below, and ``u_slice0``'s nets reach the strip across
``u_slice1``, so logic in the band would only lengthen its wires. Moving
``u_slice0`` up into the band would widen the channel below it to 125 um.
No cell stands in the band (area-01 found none in 1.3's 56 um either).

Instances are placed R0 or MY only, because a rotation would turn the SRAMs'
and the grid's preferred directions. Channels between partitions are 40 um and
hold routing and repeaters only.

Inside the partition, three SRAMs sit on the north edge (R0, pins facing south)
and two at the ends of the south edge (MX, pins facing north), with the logic
band between them. The 126 signal pins are all on the south edge between the
two south SRAMs, 3.36 um apart from x = 440 um to 860 um on Metal2 and Metal4
in turn, so one pin placement serves every instance, mirrored or not
(top-05-partition-abstract).
``u_slice1`` to ``u_slice3`` face the top strip directly. ``u_slice0``'s nets
cross ``u_slice1`` on TopMetal1, where its straps leave tracks.

All BICM pins are on the west end of the top strip, on Metal3 and Metal5,
because Metal3 alone has too few places above the preamble SRAMs
(top-04-strip-260). The streams of ``u_slice2`` and ``u_slice3`` cross the L
inside the strip. The ``ifft_*`` pins are on the notch's south edge, an inner
edge of the L, at the mouth of the channel between ``u_slice2`` and
``u_slice3``, and the merge lies in the strip below them. They stop 0.3 um
inside the notch edge, because the router counts a pin that touches the notch
as a short with it (top-02-notch-pins). The register port and scan pins are on
the south edge. In the strip, the preamble buffers lie at the west end near the
L1 input and the pilot map's SRAM at the east end, each with pins facing the
logic. Between them the strip is one full-height block under ``u_slice2``'s
pins and the IFFT channel. With the pilot map's SRAM in the middle, its band
carried all of the strip's east-west traffic, and in the 247 um strip of
release 1.4 global routing ran over capacity on 1,529 gcell edges there
against 16 at the east end (area-03, area-04).

Sizes
~~~~~

Each level is sized to its starting utilization. For the partition that is
the synthesized cells, with the scan flops that the floorplan swaps in and
the SRAMs, over the core at the floorplan, 63%. For the top it is the cells
placed at the placement stage, spares aside, over the strip's free area,
which is the strip less its SRAMs and their 10 um halos, 62%. Both are held
within half a point. The later stages add the clock tree, hold and repair
cells, about three points in the strip, which area-01 counts by kind.

The outlines of releases 1.0 to 1.3 came from the first synthesis
(sizing-01, slice-02-full-size, top-04-strip-260). Release 1.3 took about a
fifth of the cells out of both levels, and release 1.4 sizes them again
from its netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - partition
     - top
   * - logic area at the start
     - 705,273 um2 with the scan flops and the SRAMs, at the floorplan
     - 0.310 mm2 placed, in 1.3's strip (area-01)
   * - fixed parts
     - width 1,300 um, three north SRAMs of 416.64 um; core margins
       4.8 um east and west, 3.78 um north and south
     - SRAMs with halos 485,923 um2 of any strip over 201.34 um; die width
       3 x 1,300 + 2 x 40 um
   * - area at the target
     - 705,273 / 0.63 = 1,119,481 um2 of core, 867.5 um over the core's
       1,290.4 um width
     - 0.310 / 0.62 = 0.500 mm2 free, a strip of 247.8 um
   * - outline of release 1.4
     - 1,300 x 875.1 um, 229 rows (865.62 um) at 63.1%
     - strip of 246.94 um at 61.9% placed; die 3,980 x 2,162.04 um
   * - release 1.3
     - 1,300 x 904 um at 61.0%
     - strip of 260 um at 56.5%; die 3,980 x 2,204 um

The core takes whole rows, 229 of them. The partition is 1.92 um taller than
these rows and its margins need, and the strip 0.86 um shorter than the
target gives, so that the notch edge (strip, two channels and a partition,
1,202.04 um) lands exactly on a row of the top. The highest row under the
notch then ends 3.78 um below it, as the IFFT port buffers need: with the
edge 2.72 um off the row grid they stood up to 26.2 um from their pins,
against the floorplan check's 25 um (area-03). The channels stay at 40 um.
The L comes to 6.071 mm2 against 6.238 mm2 in 1.3.

Measured sizes
~~~~~~~~~~~~~~

Both levels were synthesized at one and at two lanes (sizing-01). The routed
counts add port buffers, repair and the clock trees.

======================= =========== =========== ===================
cells                   ``LANES`` 1 ``LANES`` 2 routed, ``LANES`` 2
======================= =========== =========== ===================
partition               15,816      16,987      19,593
top (own logic)         9,726       13,483      17,689
four partitions and top 72,990      81,431      96,061
======================= =========== =========== ===================

Both lane counts lie below the size first estimated for the design, and two
lanes come nearest it, so ``LANES`` stays 2.

Three and four lanes are excluded by the bank plan (see Bank load).

Release 1.3 gates the register banks' clocks at synthesis (section Power), so
the enables' multiplexers go, and the counts fall. Release 1.4 keeps the
partition's netlist. The top times against the partition's abstract at
synthesis, and with 1.4's partition it synthesizes to 404 cells fewer,
369 of them ``sg13g2_inv_1`` (area-03). These are now the planned size:

Release 1.5 synthesizes at 6.667 ns. The partition comes to 13,114 cells and
the top to 10,234, within 0.4% of 1.4's, so the planned size stands:

======================= ================ ======================= ======================= =======================
cells, ``LANES`` 2      synthesized, 1.5 routed, fill aside, 1.3 routed, fill aside, 1.4 routed, fill aside, 1.5
======================= ================ ======================= ======================= =======================
partition               13,114           16,420                  16,494                  16,514
top (own logic)         10,234           16,240                  15,957                  16,304
four partitions and top 62,690           81,920                  81,933                  82,360
======================= ================ ======================= ======================= =======================

Derivative outline
------------------

A second headend SoC takes the block with its IFFT and upconverter neighbour
hardened as 1,320 x 1,920 um in the north-west corner, and gives it a box
2,640 um wide. The derivative, ``nfb_top_nw``, lays out the same netlist of
``nfb_top`` with release 1.5's partition unchanged. Its settings are in
``flow/nfb_top_nw/setup.tcl``, which takes the first product's and changes
only what follows. Every stage script and ``flow/lib`` are shared.

Outline
~~~~~~~

Two partitions stand in a row above the strip, and two are stacked in the arm
east of the notch. The box is two partitions and one 40 um channel wide,
2 x 1,300 + 40 = 2,640 um. Its height is the strip, two channels and a
partition below the notch, and the notch's 1,920 um above it.

The strip is sized as the first product's, to 62% of its free area at
placement, that is the strip less its three SRAMs and their 10 um halos
(485,922 um2). Release 1.5 placed 0.3096 mm2, which gives 0.4994 mm2 free
and a strip of (0.4994 + 0.4859) / 2.64 = 373.19 um. The floorplan check
counts every cell placed at the placement stage, those in the channels
included. The derivative has more of them than the first product: the
waypoints of the arm's nets (478 ``sg13g2_buf_8``, 11,275 um2) and the
repeaters of their longer wires. At 373.19 um the strip came to 62.8%, and
once the waypoints were in, 64.3% (nw-01). The strip is therefore sized from
the derivative's own placement, 0.3252 mm2 / 0.62 = 0.5245 mm2 free, a strip
of 382.74 um, which placed at 61.9%. Release 1.6.1 takes the first
placement's stray buffers off the crossing nets (nw-04), and the placed cells
fell to 0.3224 mm2, 61.46%: 0.04 point under the window. A row of strip is
1.2 points here (2,640 um by 3.78 um of 0.5245 mm2), so one row less gives
62.65%, and no strip height on the row grid lands within half a point of
62% with this logic. The miss was listed in release 1.6.1. Release 1.7
derives the strip and the partition's height together (section Memory test,
Outlines of release 1.7), and the derivative then starts at 61.8%.

==================================== ====================== ===========
figure                               size                   area (mm2)
==================================== ====================== ===========
bounding box                         2.640 x 3.25784 mm     8.601
notch (IFFT neighbour)               x 0 to 1.32,           2.534 (29.5%)
                                     y 1.33784 to 3.25784
L                                                           6.066
limits                               2.640 x 3.3227 mm box  8.772, L 7.0
==================================== ====================== ===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 24 16

   * - region
     - x (mm)
     - y (mm)
     - orientation
   * - top strip (all top logic and its three SRAMs)
     - 0 to 2.64
     - 0 to 0.38274
     -
   * - ``u_slice1``
     - 0 to 1.30
     - 0.42274 to 1.29784
     - R0
   * - ``u_slice2``
     - 1.34 to 2.64
     - 0.42274 to 1.29784
     - R0
   * - ``u_slice3`` (lower arm)
     - 1.34 to 2.64
     - 1.33784 to 2.21294
     - R0
   * - ``u_slice0`` (upper arm)
     - 1.34 to 2.64
     - 2.25294 to 3.12804
     - R0
   * - notch (outside the L)
     - 0 to 1.32
     - 1.33784 to 3.25784
     -

Every partition is R0. ``u_slice2``, ``u_slice3`` and ``u_slice0`` share one
orientation, so that their TopMetal1 straps line up and the tracks between
them run straight through all three. MX is never used: it would turn the
partition's pins to its north edge, and the upper arm's pins would face the
die's edge. A rotation would turn the SRAMs' and the grid's preferred
directions. The arm keeps a band of 129.8 um between ``u_slice0`` and the
die's north edge, on the side without pins, with rows, fill and the grid
only. Between the notch and the arm lies a gap of 20 um, which holds the
channel straps of the grid and no rows: 9 um wide, they took no spare group,
and the clock and wire repairs put 42 cells there up to 450 um from one.

Pins
~~~~

=========================== ===== ================================================
interface                   pins  place
=========================== ===== ================================================
``bicm*``                   90    west edge, y 201.34 to 382.74 um, below the
                                  notch and above the west SRAM's halo, on
                                  Metal3 and Metal5
``ifft*``                   52    the notch's south edge, x 1,222.6 to 1,296.0 um,
                                  1.44 um apart on Metal4, 0.3 um inside the L,
                                  ending 24 um west of the inner corner
register port, scan, clock  125   south edge east of the pilot map's halo
and reset                         (x 2,423.5 to 2,640 um), on Metal4
=========================== ===== ================================================

The south edge has 216.5 um east of the SRAMs' halos, room for 450 Metal4
tracks, of which the 125 pins take one in two. With the pins between the
preamble's second SRAM and the pilot map, the register port's logic
straddled the pilot map, and no spare group could stand within 40 um of its
centre. Each pin's buffer stands
within 25 um of it, in the rows that reach the edge there.

Placement
~~~~~~~~~

The strip's SRAMs stand on its south edge, MX, pins facing north: the
preamble's two at x = 20 and 824.48 um, and the pilot map beside them at
x = 1,629 um. The placer puts the top's
logic in the strip. On the first layout the merge's cells centre at
(1,640, 306) um, below the channel that leads to the IFFT pins, the
scheduler at (2,336, 319) and the preamble's logic at (852, 235) um.

Repeaters stand only in channels on the pins' side of each partition. Every
partition pin has its own repeater two or four rows below it (``buf_8`` on
outputs, ``buf_4`` on inputs), as in the first product. Each net of its own
that an arm partition sends across other partitions gets two waypoints, a
``buf_8`` in each channel that the net crosses, spread in the order of the
pins over a span of the channel:

* ``u_slice0``'s nets, below ``u_slice3`` and below ``u_slice2``, spread
  over x = 1,400 to 2,600 um. Each leg then runs straight over one
  partition.
* ``u_slice3``'s nets, west in the channel under the notch to x = 300 to
  1,260 um, then below ``u_slice1``. They run down over ``u_slice1``, which
  nothing else crosses.
* The arm's nets to and from the scan ports, at the east end of the south
  edge, take no place in the spread. Their waypoints stand straight below
  their pins, over ``u_slice3`` and ``u_slice2`` for the upper arm and over
  ``u_slice2`` for the lower arm (nw-04).

Before the waypoints go in, each crossing net loses the buffers that the
first, timing-driven placement strung on it while the channels were closed.
One of them stood 2.4 mm off the net's course, and the net kept the detour.

Shared nets (configuration bus, scan enable and mode, reset) keep one tree
each. Both BICM skid registers of each stream stand at the strip's west end,
beside the BICM pins, as in the first product, so the leg from the second
skid to an arm partition is the long one. Below an arm partition the
channel's rows are taken by its pin repeaters, waypoints and length
repeaters, and a skid placed there did not hold its place (nw-06).

Wires and budgets
~~~~~~~~~~~~~~~~~

Every input of the partition must arrive within 5.167 ns of the mean clock
arrival at its registers at 150 MHz, and every output must reach the top's
capture register in 5.167 ns after the partition's 1.5 ns (section Port
budgets). A leg that starts at a top port has less. The scan ports' input
delay is the tester's 2.667 ns, counted from the top's mean, and the arm's
registers are clocked about 0.16 ns before that mean, so the leg from a
scan port to an arm pin has 5.167 - 2.667 - 0.16 = 2.34 ns.

The first estimate took straight repeated wires, 2.4 mm from the scan pins
to the arm, and gave each leg the whole 5.167 ns. On release 1.6 the upper
arm's scan leg came to 5.9 mm and 2.39 ns, and missed by 0.06 ns. It ran
west along the strip to a buffer of the first placement and back, and rose
over the partitions at the spread's first slot, 0.36 mm west of its pin
(nw-04). Measured on the derivative after that fix, at slow on the flow's
extraction, the longest wire of each interface to each instance, from the
pin through its repeaters to the first other cell, is below. A shared net
counts with its whole tree. The slack is the worst pin's in the budget
view, so it counts against the budget (section Port budgets).

================= ============ ============ ============ ============ ========
interface         ``u_slice0`` ``u_slice1`` ``u_slice2`` ``u_slice3`` budget
                  mm / ns      mm / ns      mm / ns      mm / ns      (ns)
================= ============ ============ ============ ============ ========
BICM cells in     5.5 / +1.20  0.4 / +3.47  2.0 / +2.25  5.9 / +1.14  5.167
BICM ready out    4.6 / +2.38  0.2 / +3.44  1.4 / +2.62  2.5 / +2.48  5.167
requests in       3.0 / +2.47  2.0 / +2.88  0.2 / +3.53  5.0 / +1.25  5.167
cells out         4.0 / +2.59  1.8 / +3.35  0.2 / +2.92  4.2 / +1.51  5.167
configuration in  4.9 / +0.81  2.1 / +1.84  2.4 / +2.76  5.7 / +0.59  5.167
read data out     4.1 / +2.53  1.7 / +3.75  0.1 / +4.26  5.3 / +2.43  5.167
scan in           3.0 / +0.81  --           --           2.1 / +0.80  5.167,
                  (port leg)                              (port leg)   2.34 leg
scan out          2.9 / +0.98  2.5 / +0.85  0.8 / +1.66  1.9 / +1.39  5.167
reset             4.6 / +2.42  2.5 / +2.39  1.8 / +3.56  5.7 / +1.66  2.0
================= ============ ============ ============ ============ ========

The scan legs of the arm are those of nw-04; with the shared scan enable
and mode the scan group's longest tree is 6.1 mm to ``u_slice0`` and
7.7 mm to ``u_slice3``. The reset's slack is against the top's own bound
of the reset pins, which the budget view leaves as it is. The BICM legs are longer than the first estimate
of 2.7 and 3.2 mm from the skids, because they climb at the spread's slots
and not below their pins. All fit with 0.59 ns or more, so no register is
added to the RTL.

Routing
~~~~~~~

A 40 um channel holds 95 Metal3 and 95 Metal5 tracks along it, 128 with the
router's adjustments of 0.5 and 0.15, and 83 Metal2 and 83 Metal4 tracks
across, 107 with TopMetal1's. Over a partition, TopMetal1 takes only the
tracks between its straps, which stand every 25.2 um (VDD and VSS in turn,
2.2 um wide). A gap of 23 um holds four wires of 1.64 um on the router's
2.28 um tracks, one track in two, so a partition carries 207 wires in 52
gaps. The router counts more, so a shortfall would first show in detailed
routing.

================================ ================ ===============================
place                            nets             against
================================ ================ ===============================
over ``u_slice3``                117 of           175 of 207 wires between
                                 ``u_slice0``     straps
over ``u_slice2``                117 of           175 of 207
                                 ``u_slice0``
over ``u_slice1``                123 of           175 of 207
                                 ``u_slice3``
channel under the notch, west    123 along it     128 tracks after adjustment
channel between the bottom row   52 IFFT and the  107 tracks across
                                 clock
south edge east of the SRAMs     125 pins         216.5 um, 450 Metal4 tracks
================================ ================ ===============================

The flow's global routing keeps 15% of TopMetal1's tracks free, so the plan
counts 175 of the 207 wires. Shared nets come on top of the counts above,
one trunk each.

Both arm partitions' nets over ``u_slice2`` would need about 240 wires, more
than it holds, which is why the lower arm's go west (finding NW-1).
``make check-crossings`` counts, for each partition, the nets with pins
below and above it within its span and the nets whose wires cross its
middle, against the 175.

Clock tree
~~~~~~~~~~

The clock pin is on the south edge. The tree may route on Metal3 to
TopMetal1 in the derivative, so that its trunk to the arm crosses the
partitions on TopMetal1 between their straps. On Metal3 to Metal5 alone,
which every partition blocks, the arm's clock pins are reached only through
the 20 um gap beside the notch, about 1.4 mm further, and the tree's
placement estimate, which draws straight wires, cannot see that detour. The
tree balances the partitions' clock pins by the insertion delay of their
timing views, so the arm's pins are clocked earlier than the strip's
registers by about the partition's internal latency. The top's registers
are expected at about 3.0 ns at slow and the skew inside 0.15 ns, as in
the first product.

The SRAM clock branch is set from what the reads need. The read leaves the
SRAM 6.46 ns after its clock at slow, so a lead of 0.70 ns closes it with
nothing to spare (section SRAM read path). On the first layout the tree's
depth gave a lead of 2.8 ns, and the SRAM inputs missed by 0.09 ns at the
global routes while the reads kept 1.91 ns. A lead of at most 1.8 ns, by
delay buffers on the SRAM branch, leaves about 0.9 ns on each side. The
branch takes at most eight delay buffers, and the released layout has a
lead of 1.93 ns, with the SRAM inputs at +0.608 ns and the reads at
+0.841 ns (release-1.6).

Supply
~~~~~~

The grid is the first product's: Metal1 rails, TopMetal1 straps every
75.6 um in the strip and channels, a TopMetal1 strap pair in the middle of
the channel between the bottom row's partitions, which runs on through the
gap beside the notch, and TopMetal2 straps every 50 um over the whole L,
joined to the partitions' TopMetal1 pins. The channel pair stands 7 um east
of the channel's centre, so that both straps also lie over the gap's rows.
Sign-off feeds the grid from every TopMetal2 strap, so the drop stays local
and is expected as the first product's, under 0.1% a rail at the top.

Clocks, resets and test
-----------------------

============= ========= ============================ =====================
clock         period    domain                       modes
============= ========= ============================ =====================
``clk``       6.667 ns  everything but the reg side  func, 150 MHz grade
``clk``       7.692 ns  everything but the reg side  func, 130 MHz grade
``clk``       40 ns     scan shift                   shift
``reg_clk``   40 ns     register port, ``reg_clk``   func, shift
============= ========= ============================ =====================

The constraints take the period from one variable, ``clk_period``, which
``constraints/grade_150.sdc`` or ``constraints/grade_130.sdc`` sets. Every
bound that stands for one ``clk`` period follows it: the partition's port
budgets, the top's reset bounds, the ``reg_clk`` crossings and the tester's
scan share in mode func. Sign-off reads the grade's file first, so
``-D grade=130`` times the same layout at 7.692 ns.

``reg_clk`` is asynchronous to ``clk``. The only crossings are the register
port's request and done levels, through two-flop synchronizers, and the
address, data and read data that the handshake holds stable.

Each partition synchronizes ``rst_n`` itself, and ``scan_mode`` bypasses every
reset synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with
the test enable on ``scan_en``. Two-flop synchronizers and reset synchronizers
have wrappers too.

Scan is full scan with muxed flops, swapped after the floorplan and stitched by
location after the first global placement. Each partition has four chains on
``clk`` (16 in all). The top has four on ``clk`` and one on ``reg_clk``. Every
chain has its own ``scan_in``/``scan_out`` pair at the top, so there are 21.
The partitions' chains hold 804 or 805 flops, the top's ``clk`` chains 759 or
760 and its ``reg_clk`` chain 81 (release-1.4), and every chain shifts through
in the final netlists. The clock gates are not in the chains: their test
enable, ``scan_en``, holds them open while the chains shift.

SRAM read path
~~~~~~~~~~~~~~

The SRAM read path binds the clock. The figures below come from the SRAM's
liberty model at the slow corner. At 150 MHz the read no longer fits in one
cycle between registers clocked together:

================================================ ==========
item                                             ns
================================================ ==========
period                                           6.667
read data after the SRAM clock, light load       6.46
with the 5% derate                               6.78
clock uncertainty                                0.23
setup of the scan capture flop                   0.31
wire to the capture flop                         0.05
left, SRAM and capture register clocked together -0.70
================================================ ==========

Each read data bit therefore drives one capture flop within 30 um of its pin
and nothing else, and the SRAM clock pins are clocked ahead of their capture
registers. The SRAMs hang on a branch of their own from the clock pin, and
delay buffers ahead of the register tree set the lead at the slow corner. The
lead is 1.3 ns at both levels, for a predicted margin of about 0.4 ns: the
1.3 ns less the 0.70 ns above, less about 0.2 ns of derate on the clock paths
that the lead puts apart (5% of the register tree's 2.5 ns and of the SRAM
branch's 1.2 ns). Before the tree is built, the flow sets the SRAM clock
pins 1.3 ns early, so that placement and its repair time the reads as the
tree will clock them.

The lead costs the SRAMs' address, data and enable inputs the same 1.3 ns.
They had about 5 ns to spare at 7.692 ns, since the SRAM's setup is small or
negative, so about 2.7 ns remain at 6.667 ns. An earlier SRAM clock only
helps their hold at the fast corner, which was 0.3 to 0.4 ns before. The read
data's own hold is safe by far: the SRAM's clock-to-output is 2.3 ns at fast.

The partition builds its lead from five delay buffers (1.355 ns at the tree
stage in release 1.5). The top needs none: its registers are balanced against
the partitions' insertion delay, which the partitions' own lead lengthens, so
its SRAMs lead by 2.375 ns (release 1.5; 1.247 ns in release 1.4).

Port budgets
------------

Every partition port is registered within 50 um of its pin. Of each cycle the
partition gets 1.5 ns at its pins and the top the rest: 5.167 ns at 150 MHz
and 6.192 ns at 130 MHz. Both count
from the mean clock arrival at the partition's registers.

For an input, the 1.5 ns covers 0.23 ns of uncertainty, 0.31 ns of setup,
about 0.3 ns of pin buffer and 50 um of wire, and 0.66 ns for the difference in
clock arrival between the top's launch register and the partition's capture
register. For an output it covers the clock-to-output of the port register
(about 0.5 ns at slow), the same buffer and wire, the uncertainty and the clock
difference.

The top then has 5.167 ns from its register to the partition pin, or from the
pin to its register. A launch takes about 0.5 ns and a repeated wire of 2.5 mm
on Metal5 or TopMetal1 about 1.3 ns, so the top keeps about 3.3 ns for its own
logic and for detours. The 1.5 ns stay as they were at 130 MHz, since the
partition's share holds no logic, only a pin buffer, a wire and a register.

In the partition's layout the port paths have room. At placement the worst
input has +0.854 ns and the worst output +0.729 ns (slice-02-full-size), and the
port registers lie within 0.022 ns of the mean clock arrival
(slice-07-openroad-options).

Partition ``nfb_slice``, as its constraints state them:

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - ports
     - mode
     - constraint
     - reason
   * - ``clk``
     - func
     - period 6.667 ns (``clk_period``)
     - main clock, 150 MHz grade
   * - ``clk``
     - shift
     - period 40 ns
     - scan shift at 25 MHz
   * - ``bicm_valid``, ``bicm_cell``, ``req_lanes``, ``req_first``,
       ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - both
     - input delay max ``clk_period`` - 1.5 ns (5.167 ns), min 0.3 ns
     - top's share of the cycle; the top's shortest path is a register and a
       repeated wire
   * - ``bicm_ready``, ``slice_ready``, ``cell_valid``, ``cell_iq``,
       ``cfg_rdata``
     - both
     - output delay max ``clk_period`` - 1.5 ns (5.167 ns), min 0 ns
     - top's share; the top's capture registers hold on their own
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``
     - func
     - the functional budgets above
     - the chains end on ports
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - shift
     - input delay max 20 ns, min 0.3 ns
     - half the shift cycle
   * - ``scan_out``
     - shift
     - output delay max 20 ns, min 0 ns
     - half the shift cycle
   * - ``scan_mode``, ``scan_en``
     - func
     - constant 0
     - test pins
   * - ``scan_mode``
     - shift
     - constant 1
     - bypasses the reset synchronizer
   * - ``rst_n``
     - func
     - max delay 2.0 ns from the pin, no hold check
     - asynchronous assert, release synchronized inside
   * - ``rst_n``
     - shift
     - max delay 10 ns from the pin, no hold check
     - reaches every register directly, released between shift sequences
   * - inputs
     - both
     - driving cell ``sg13g2_buf_4``
     - the top's repeater next to the pin
   * - outputs
     - both
     - load 20 fF
     - the top's first repeater and 50 um of wire

Top ``nfb_top``, where every budget counts from the mean clock arrival at the
top's registers:

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - ports
     - mode
     - constraint
     - reason
   * - ``bicm_valid``, ``bicm_cell``, ``bicm_l1_valid``, ``bicm_l1_cell``
     - both
     - input delay max 3.4 ns, min 0 ns on ``clk``
     - BICM neighbour
   * - ``bicm_ready``, ``bicm_l1_ready``
     - both
     - output delay max 3.4 ns, min 0 ns on ``clk``
     - the BICM neighbour takes them into the register that launches its
       cells
   * - ``ifft_valid``, ``ifft_iq``, ``ifft_first``, ``ifft_preamble``
     - both
     - output delay max 2.7 ns, min 0 ns on ``clk``
     - IFFT neighbour
   * - ``ifft_ready``
     - both
     - input delay max 2.7 ns, min 0 ns on ``clk``
     - driven by the IFFT neighbour's load-window register, with the
       carriers' share
   * - ``reg_*``
     - both
     - 18 ns in and out on ``reg_clk``
     - register port
   * - ``scan_in``, ``scan_out`` of the 20 ``clk`` chains
     - func
     - 40% of ``clk_period`` (2.667 ns) in and out on ``clk``
     - 40% of the cycle outside; keeps each chain's last flop near its pin
   * - ``scan_in``, ``scan_out`` of the 20 ``clk`` chains
     - shift
     - 16 ns in and out on ``clk`` (40 ns)
     - 40% of the shift cycle outside
   * - ``scan_in[20]``, ``scan_out[20]``
     - both
     - 16 ns in and out on ``reg_clk``
     - the ``reg_clk`` chain
   * - ``scan_mode``, ``scan_en``
     - func
     - constant 0
     - test pins
   * - ``scan_mode``, ``scan_en``
     - shift
     - constant 1
     - shift with the clock gates open and the synchronizers bypassed
   * - ``rst_n``, ``reg_rst_n``
     - func
     - max delay ``clk_period`` from the pin, no hold check
     - asynchronous, released through synchronizers
   * - ``rst_n``, ``reg_rst_n``
     - shift
     - max delay 10 ns from the pin, no hold check
     - released between shift sequences
   * - inputs
     - both
     - driving cell ``sg13g2_buf_4``
     - a neighbour's register through a mid-size buffer
   * - outputs
     - both
     - load 10 fF
     - one register input of a neighbour and about 40 um of wire

Flat timing of the top with the partition's netlist in all four instances,
on sign-off's own parasitics, holds every budget, late and early, in both
modes at slow, typ and fast (release-1.1; the table is in
``doc/acceptance/flat_timing.txt``). The latest input arrives 5.559 ns after
the mean arrival (``cfg_in`` of ``u_slice0`` at slow), 0.633 ns inside the
6.192 ns, and the latest output leaves its port buffer 0.902 ns after it
(``scan_out`` of ``u_slice0``), inside the 1.5 ns. The earliest input arrives
0.402 ns after the mean (``scan_in`` of ``u_slice3`` at fast), over the
0.3 ns that the partition assumes for hold. Two changes of the top brought
this: a repeater beside every partition pin (top-08-partition-repeaters),
where ``cell_iq[19]`` of ``u_slice0`` had left its pin 0.054 ns inside the
1.5 ns while driving 0.41 pF, and delay cells ahead of the input repeaters
that arrived before 0.3 ns (top-09-early-budgets), where the earliest had
come 0.101 ns after the mean.

Budgets in the top's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing view tells the top's repair when a path fails one
of the partition's registers, not when it misses a port budget. At an input
whose first register stands beside the pin, such as ``scan_in``, the view's
setup arc is -1.27 ns at slow, so the view allowed an arrival 0.74 ns past
the 5.167 ns budget. In release 1.6 the derivative's scan legs passed the
view and failed flat timing (nw-04).

Both tops' flows therefore read a budget view of the partition in every
stage, in place of its timing view. ``make budget-views`` writes it from
the partition's routed layout at each of the flow's corners
(``scripts/budget_view.py``, with ``flow/lib/clock_mean.tcl``):

* The partition's mean clock arrival at its registers, counted from its
  clock pin, comes from the routed layout at that corner alone, as the
  views are written: 1.816 ns at slow and 0.742 ns at fast. It moves with
  the clock pin's transition as the view's latest register does.
* Every input's setup check becomes at least 1.5 ns less the top's setup
  uncertainty (0.23 ns) less that mean. The check then fails exactly where
  the arrival after the mean passes the period less 1.5 ns, at either
  grade.
* At slow, every output's clock-to-output becomes at least the mean plus
  1.5 ns, so the top's paths from an output get the 5.167 ns that the
  budget leaves them, whatever the partition's own delay.
* The inputs keep their own hold checks. Their early budget of 0.3 ns stays
  with the early-input passes of the tree and ECO stages, which measure it
  from the mean as flat timing does. Holding it in the view as well added
  hold cells at inputs that those passes had delayed already.
* The outputs keep their own early clock-to-output. Their early budget is
  the mean itself, which the partition's port registers never come near
  (0.10 ns or more after it at fast). Capping the view there added 86 hold
  cells at ``nfb_top``'s capture registers (nw-05).

The budgets and the uncertainty come from the partition's and the level's
constraints. Sign-off and flat timing keep the partition's own views and
stay the judges. The view's check counts from the clock pin's early
arrival, where flat timing counts from the mean, so the repair keeps 0.14
to 0.2 ns more than the budget on the late inputs that it works on. On
release 1.6's derivative the budget views put the two scan legs at -0.261
and -0.216 ns, the only partition pins below zero, where the timing view
had +0.474 and +0.465 ns.

Power grid
----------

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
2.2 um wide every 50.4 um that are the partition's supply pins. The top routes
signals up to TopMetal1 and draws the chip's TopMetal2 straps, 4 um wide every
50 um, over the whole L, joined to the partitions' TopMetal1 pins. Those straps
feed IR analysis.

The static drop allowed on each rail, 2.5%, is split between the levels,
because their drops add.

========== ======== ================== ==================
level      share    at 1.2 V nominal   at 1.08 V (slow)
========== ======== ================== ==================
partition  1.5%     18 mV              16 mV
top        1.0%     12 mV              11 mV
total      2.5%     30 mV              27 mV
========== ======== ================== ==================

With straps every 75.6 um the partition's estimated worst drop was 1.16% on
VDD. Every 50.4 um it is 0.25% on VDD and 0.62% on VSS (slice-06-grid). That
estimate is taken at the typical corner with every input toggling in a tenth
of the cycles. On the workload's activity sign-off measured 0.052% in the
partition and 0.092% at the top (signoff-04); in release-1.0, 0.05% in the
partition and 0.32% on the top's VSS, whose worst row lay under the notch's
south edge with no rail on its outer edge (top-12-vss-drop). With that row
cut back, release-1.1 measured 0.05% in the partition and 0.08% on VDD and
0.13% on VSS at the top. On the smaller outlines of release 1.4 the grids
are drawn by the same scripts, and sign-off measured 0.028% on VDD and
0.031% on VSS in the partition and 0.066% on both rails at the top
(release-1.4).

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tape-out
needs new metal and via masks only. A group holds one of each cell below. Its
inputs sit on two tie-low cells of its own, eight pins at most on each, and
its outputs are open.

================== ===================================== ========
cell               use in a fix                          width um
================== ===================================== ========
``sg13g2_dfrbp_1`` D flip-flop with reset                13.92
``sg13g2_mux2_2``  2:1 multiplexer                       5.28
``sg13g2_a21o_2``  AND-OR                                3.84
``sg13g2_nand2_2`` NAND                                  2.88
``sg13g2_nor2_2``  NOR                                   2.88
``sg13g2_inv_2``   inverter                              1.92
``sg13g2_buf_2``   buffer                                2.40
``sg13g2_tiehi``   constant 1                            1.92
``sg13g2_tielo``   constant 0                            1.92
================== ===================================== ========

With its two input ties a group is 11 cells and 154 um2, laid in rows of up
to 16 um. The flop's clock, data and reset are tied low, so it sits in reset.
It is created after the scan stitch, so it joins no chain, and it is left free
for the tree builder, while every other spare cell and tie net is held from
repair. The place stage puts the groups down after global placement and setup
repair, ahead of the last legalization.

In the partition the groups stand on a 150 um grid over the core, each grid
point moved to the nearest row where a group fits and dropped where no row
lies within 75 um (over the SRAMs). One more group stands at the centre of
each SRAM's capture registers and one at the lane queue, 40 + 5 + 1 = 46 in
all. In the top only the strip and the channels hold logic, and a plain grid
that reached every channel took 99 groups, 4.4% of the cell area. So the top
has one group at each SRAM's capture registers and at the merge, the
scheduler, the preamble builder and the register port, and then, from
candidate sites on a 40 um grid, takes each time the site that brings the
most logic within 130 um, until all logic is, 44 groups at placement in
release 1.4. After the clock tree and hold repair the cts stage adds groups
the same way where new logic lies beyond reach, four more in 1.4, 48 in all,
13 of them in the channels. The preamble builder's group leaves out the
preamble buffers' SRAM side (``u_preamble.g_buffer*``, ``captured*``), which
the capture groups serve, since the unit's centre otherwise falls over an
SRAM (area-04).

=============================== =========== ===========
figure                          partition   top
=============================== =========== ===========
groups                          46          48
spare cells                     506         528
spare area                      7,094 um2   7,402 um2
share of the standard-cell area 2.1%        2.2%
=============================== =========== ===========

The spares do not touch the partition's floorplan figure of 63.1%. In the
top's strip the cells fill 61.9% of the free area at placement without the
spares and 63.3% with them (the floorplan check's figures, release-1.4).

Every logic cell lies within 150 um of a group's centre, at most 110.5 um in
the partition and 135.3 um in the top (release-1.4). The pocket between the
west edge and the halo of the preamble's first SRAM, 10 um wide and too
narrow for a group, has had no rows since release 1.3, and the pilot map's
SRAM ends on the core's east edge, with no rows beyond it.
``make check-spares`` reads a final DEF and
lists every spare by kind and location. It fails on a missing group or
cell, on a spare input that is not on its own group's tie, on a spare output
that reaches anything, on logic beyond 150 um of a group, on a share outside
1.5 to 2.5%, and on a named site more than 40 um from a group.

Revision
--------

The ID register (0x000) reads 0x4E464202, and its low byte is the revision.
Each revision bit ``b`` comes from ``u_regs.u_revision.g_bit[b]``, a
``sg13g2_tiehi`` (``u_high``) and a ``sg13g2_tielo`` (``u_low``) placed side
by side. Synthesis keeps both cells of every bit, and the read logic takes
the bit from one of them, so the bit is never folded into a constant. The
other cell's output is open, and the place stage legalizes it next to its
twin and holds both with the bit's net. Later legalizations can move a twin
a row away, so the check allows 10 um between them.

Revision 0x01 read bit 0 from ``u_high`` and bits 1 to 7 from ``u_low``.
Revision 0x02, the metal-only change of release 1.2, reads bit 1 from
``u_high`` and the others from ``u_low``; it swapped the outputs of bits 0
and 1 between their twins (runs/eco-1.2). To
change a bit on metal alone, cut the bit's net from its tie's output pin and
join it to the twin's, on Metal1 to Metal2 and their vias. No cell is added
or moved. ``make check-spares BLOCK=nfb_top`` prints each bit's net, its
reader and the distance between the twins, and fails unless the ties give
0x02, the value of ``REVISION`` in ``nfb_top_regs.sv``. A new revision
therefore changes that parameter in the RTL, the value that the check
expects in the ``Makefile`` and the ID value that the testbench reads, so
that equivalence and the testbench follow the layout. The change touches
only the eight bit nets between the ties and the read logic of
``u_regs``, which the check names (``_01143_`` for bit 0 in release-1.1,
since synthesis names them).

Power
-----

Release 1.2 draws 110.3 mW on the workload: 22.35 mW for each partition and
20.89 mW for the top's own logic and SRAMs (runs/power-01). Release 1.3 must
draw at most 93.7 mW, with each partition at most 19.0 mW, on the same
workload and at the same 130 MHz, as sign-off's power check measures it.
Both bounds stand as goals in the sign-off configurations, beside the energy
of one data symbol (power times 1,712 cycles of 7.692 ns; 1.45 uJ in 1.2).

The clock network is nine tenths of the power. A register on the free clock
costs about 5.1 uW whether its data moves or not, and the partition has
2,833 such registers, the top 2,418. Their data changes on 0.6% to 4.5% of
the cycles. The SRAMs are 4% of sign-off's figure, which weighs their access
energies by the enable, write and read duties as if these were independent;
priced by counted accesses they would be about 17% of the chip.

The measures are judged first at synthesis, by the registers left on the
free clock times 5.1 uW (``scripts/free_registers.py`` on the register
record), and then by sign-off's power check on the routed layout of each
level. That check needs routed wires: on the tree's layout its extraction
stops ("extraction found no routed net"), so placement gives no sign-off
figure. A level routes in under three minutes, so each measure is measured
whole, in a record of its own (runs/power-02 on).

Release 1.4 shrinks the outlines (section Sizes) and must keep the power
within 3% of 1.3's: the chip at most 41.0 mW and each partition at most
7.70 mW, beside 1.3's goals, which stay. On its layouts sign-off measured
39.716 mW for the chip and 7.534 mW for each partition (release-1.4). The
partition's clock tree draws 0.055 mW more over its shorter band, and the
top's own logic 0.341 mW less, with 14% less wire (area-02, area-04).

Power grows with the clock, so the 150 MHz grade of release 1.5 is bounded by
the energy of one data symbol instead of 1.4's goals in mW: at most 5% above
1.4's 99.2 nJ for the partition and 523.0 nJ for the chip, at both grades
(104.2 and 549.2 nJ, goals ``symbol_energy_nj``); 1.3's 19.0 and 93.7 mW
stay. Release 1.5 measures 94.6 and 501.2 nJ at 150 MHz and 98.6 and
522.5 nJ at 130 MHz (release-1.5). *Nitratine-FB partition integration*,
section Power, gives both grades with the SRAMs priced by counted accesses.

========  =====================================  ==================  ==========================================  ======
measure   what                                   saving predicted    cost and risk                               rank
========  =====================================  ==================  ==========================================  ======
P1        clock gates on every register bank     9.5 mW a            about 280 gates a level; the enables get    1
          with a common enable, made by          partition, 8 mW     the clock-gating check; the gates need the
          synthesis from the RTL's enables       at the top          scan enable in shift; equivalence proves
                                                                     the function
P2        enables for registers that load        2 to 3 mW a         RTL edits in working units; a value held
          every cycle: SRAM read capture,        partition, about    where it used to reload must never reach a
          mapper lanes, interleaver pipelines,   2 mW at the top     port, so every bench run is compared port
          merge lanes, output registers                              by port with 1.2's RTL
P3        clock tree after gating: leaf          0.5 to 1 mW a       skew and hold at the SRAMs and the port
          buffer sizes, sinks per leaf           level               registers, whose budgets follow the tree
P4        data held on wide buses while their    0.3 mW a level      part of P2's edits; buses across the
          valid is low (mapper, merge,                               partition boundary keep their values at
          partition boundary and repeaters)                          the ports
P5        SRAM accesses: both cells of a word    0.3 mW a            a write buffer in the interleaver and a
          in one write, one read of a word for   partition, 0.2 mW   change to bank timing; the request bound,
          both cells, the pilot map's word read  at the top by       the symbol time and the bank-contention
          once, no access whose data nothing     sign-off (1.2 and   cases must stay within the specification
          takes                                  1.3 mW counted)
P6        power recovery on cell sizes with      under 0.2 mW a      the combinational share is 3% of a level
          slack                                  level
========  =====================================  ==================  ==========================================  ======

P1 alone is predicted to bring the partition to about 13 mW before any
change in the tree, and the chip below 70 mW, well inside both bounds, so it goes first and P2 follows it.
P3 is judged on the tree that P1 leaves. P5 saves real energy (about 5 mW
of the chip in counted accesses) but little of sign-off's figure, and its
risk is in the interleavers' bank timing, which the specification bounds;
it waits for a release of its own. P6 is not worth a run.

Constraints do not change for power. Synthesis alone reads the resets as
timed to their clocks (``synthesis_reset_timed`` in the function-mode
constraints), because the reset pins' exceptions otherwise made every
register behind the synchronized resets count as untimed, and synthesis
then gated none of them. Layout and sign-off read the constraints of 1.2:
the same uncertainty, derates, budgets, exceptions and clock-gating checks.

Changes for the next base
-------------------------

Release 1.3 is a new base: every mask is rebuilt from the RTL. It makes the
changes that 1.1 and 1.2 left for it:

- The top's ``clk`` pin presented 53 fF in its Liberty since 1.1, where the
  tree builder's root became an ``sg13g2_inv_16`` (41.1 fF) beside
  ``sram_clock_root``. Both branches now hang on one ``sg13g2_buf_8``
  beside the pin (``clock_pin_root``, 8.6 fF), as ``reg_clk``'s do.
- The respin of 1.2 had its worst setup path on the synchronized core
  reset's recovery into a skid register across the die (+0.414 ns), after
  repair had spread the reset as a chain of some 40 small buffers. The top
  now takes those buffers off after the first placement and builds a tree
  of eight loads a buffer, grouped by halving the loads across their wider
  side, held at its sizes, with its long wires repeated by the same pass as
  the partitions' wires. A path between registers then sets the worst slack.

Timing libraries
----------------

Synthesis, every layout stage, the abstracts and flat timing read the
standard cells' Liberty from the kit's flow platform
(``platforms/ihp-sg13g2/lib`` under the flow's home), at each corner the file
that sign-off times with. The SRAMs' views come from the kit, as in sign-off.
The kit's own cell release of November 2025 differs from the platform's copy
by up to 0.23 ns on one path (flat-01), so the flow now optimizes against the
delays that sign off. The flow was moved rather than sign-off, so that
sign-off keeps its default views and no corner needs an override in its
configuration.

The flow's routed stages also take their parasitics from OpenROAD's
extraction of the DEF at each corner, as sign-off does, where the router's
own extraction kept the stages' lowered via resistances and scaled no
corner, and they read the constraints again on the extracted wires, so that
the port budgets count from the same mean clock arrival. On the worst path
of each level the flow's routed slack and sign-off's then agree within 50 ps:

=========== ============================================ =========== ========= =======
level       worst path at slow (func)                    flow        sign-off  apart
=========== ============================================ =========== ========= =======
partition   ``config_data[3]`` to ``scan_out[1]``        +0.400 ns   +0.448 ns 48 ps
top         ``u_preamble.queue_read[3]`` to              +0.837 ns   +0.838 ns 1 ps
            ``label_cell[26]``
=========== ============================================ =========== ========= =======

Hold agrees within 4 ps at both levels (0.113 and 0.113 ns, 0.095 and
0.099 ns). The partition's 48 ps come from the register that stands for the
mean clock arrival: the flow times slow and fast in one session and picks
``u_packetizer.frame_header[9]``, while sign-off, one corner a session,
picks ``u_ti_write.u_address.modulus[9]``. The data arrival is the same
1.963 ns in both. In release 1.0 the flow's worst slack was +0.443 and
+0.945 ns against sign-off's +0.499 and +0.973 ns, on other paths.

Memory test
-----------

Scan does not test the SRAMs, so release 1.7 tests each of the 23 at speed
through its own BIST port, which leaves the functional read and write paths
and their timing as they were. Each partition has a controller, ``u_mbist``,
for its five banks, and the top has one for its three SRAMs. A controller
drives all its macros in parallel from one row counter and one data pattern,
and compares every read with the expected word. *Nitratine-FB interface*,
section Memory test, gives the registers, the outcomes and the exact cycle
count.

Algorithm
~~~~~~~~~

The test is March C- on all 512 rows, once with a solid background and once
with a checkerboard (bit parity xor row parity), followed by a mask element
that writes the inverse into one cell of each word under the bit mask and
reads the whole word back. The masked cell rotates with the row, by the unit
that the macro's own writer masks: a 16-bit cell in the partition's banks and
the L1 buffers, a 32-bit half in the pilot map. Every mask bit is therefore
1 in some writes and 0 in others while its data bit changes, and a mask bit
stuck at either value fails (finding MT-3). The test takes 22 accesses a row,
11,264 accesses and 11,268 cycles in all: 75.1 us at 150 MHz and 86.7 us at
130 MHz.

March C- finds every stuck-at, transition and address-decoder fault of the
array and the coupling faults between neighbouring cells in a column. The
checkerboard adds the faults between neighbouring bits of a word, which a
solid background never sets apart.

Macro pins
~~~~~~~~~~

Each macro selects its functional pins or its ``A_BIST_*`` pins, its clock
included, by ``A_BIST_EN``. The kit's Liberty times every ``A_BIST_*`` input
against ``A_BIST_CLK`` and has no timing check on ``A_BIST_EN``.

=============================== ==============================================
pin                             connection
=============================== ==============================================
``A_BIST_CLK``                  the net of ``A_CLK``, so that the macro's
                                internal clock select picks the same clock
                                either way and the SRAM lead holds for both
``A_BIST_EN``                   one register in the controller, forced low in
                                ``scan_mode``; raised one idle cycle before
                                the first access and dropped one idle cycle
                                after the last
``A_BIST_MEN``                  the controller's access enable, forced low in
                                ``scan_mode``
``A_BIST_WEN``, ``A_BIST_REN``  write and read, with an asynchronous reset
``A_BIST_ADDR``                 the row counter, nine nets shared by all macros
``A_BIST_DIN``                  two pattern nets, even and odd bits
``A_BIST_BM``                   one net for each mask cell (two or four)
=============================== ==============================================

Each macro therefore receives 16 to 18 distinct nets, and each pattern net
fans out to 16 or 32 pins of a macro. The functional ``A_MEN`` is held low
from an accepted start to ``rst_n``. Read data is captured by the existing
read-data register at each macro's pins, whose enable now also takes the
controller's read, and compared in the next cycle with the expected word
delayed to match. The SRAM outputs keep their single load, which the read
path needs (section SRAM read path).

The kit's datasheet allows no access in the cycle before or after
``A_BIST_EN`` changes. The sign-off testbench cannot reach inside the design,
so each SRAM wrapper holds this rule as an assertion, with the rule that the
functional ``A_MEN`` is low while ``A_BIST_EN`` is 1. On ``rst_n`` in
mid-test the BIST enables clear with the reset, and ``A_BIST_EN``, a register
without a reset, falls at the next ``clk`` edge, which the reset leaves
running (finding MT-4).

Timing
~~~~~~

Every BIST path is a single-cycle path at both grades. The ``A_BIST_*``
inputs other than ``A_BIST_EN`` have the functional inputs' setup and hold
checks against the SRAM's clock, which leads the registers. ``A_BIST_EN`` has
no check, so the constraints bound it by a maximum delay of one period less
the largest SRAM lead that the level's tree gives: 1.8 ns in the partition
(4.867 ns at 150 MHz, 5.892 ns at 130 MHz) and 2.5 ns in both tops (4.167
and 5.192 ns). The pin's change must settle before the macro's next clock
edge, which comes the lead earlier than the registers'. No false or
multicycle path is added. The clock tree hangs both clock pins of every
macro on the SRAM branch (mbist-02).

Placement
~~~~~~~~~

The controller's address and pattern registers, which drive the BIST pins of
every macro, are moved after the last global placement to the mean of the
pins that each one drives, and the legalizer settles them (``place_bist_drivers``
in ``flow/lib/layout.tcl``). Each macro's nets then come from one point at
the same distance, and repair buffers them from there. The compare logic
and the status registers stay where placement puts them, beside the
capture registers and the register file.

============== ================================ ==============================
level          address and pattern registers     macros
============== ================================ ==============================
partition      (643, 501) um, the middle of the  three north banks (pins
               logic band                        facing south), two south
                                                 banks (pins facing north)
``nfb_top``    (1,728, 190) um, in the strip     L1 buffers at x 20 and 824 um,
               between the L1 buffers and the    pilot map at x 3,185 um
               pilot map
``nfb_top_nw`` (1,209, 209) um                   L1 buffers at the west end,
                                                 pilot map beside them
============== ================================ ==============================

The BIST pins lie between the functional pins along each macro's pin edge,
and the partition's routing of all of them came out with no router violation
(mbist-01).

Size
~~~~

The plan estimated about 500 cells a controller. The first synthesis gave
more than twice that:

========================= ============= ========== ================
item                      partition     top        1.6.1 level
========================= ============= ========== ================
controller alone          1,117 cells,  1,303,
                          16,366 um2    17,604 um2
controller without fail   669 cells
injection
level netlist             14,274 cells  11,544     13,114 and 10,234
========================= ============= ========== ================

The estimate counted the sequencer and the status, but not the compare of
every read bit, 160 in a partition and 192 in the top. Each bit takes an
exclusive-or with its expected value and one with the injection's bit
select, since the kit has no three-input exclusive-or, and its share of the
reduction, about four cells a bit. The fail injection names a single bit,
so its decode reaches every bit. No logic was added or cut for the size.
The outlines below are derived from these netlists.

Outlines of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

The partition's 14,274 cells filled release 1.4's outline to 64.8% at the
floorplan (finding MT-1). At 63% it takes 235 rows, 1,300 x 900.09 um
(63.1%): the rows and margins need 895.86 um, and the die is 4.23 um taller
so that the notch edge of each top lands on a row of that top. The strips
are sized to 62% of their free area at placement. One row of strip moves
that figure by about a point, so the strip's height and the partition's
extra height were chosen together, keeping both notch edges on the row grid:

============================= ============ ============ ==================
partition height, strips      ``nfb_top``  derivative   result
============================= ============ ============ ==================
897.78, 246.94 um (1.6.1's)   67.0%                     strip too small
897.78, 254.50 and 258.28 um  63.0, 61.0%               a row apart, both out
899.67, 256.39 and 395.97 um  61.9%        61.46%       derivative out
900.51, 255.55 and 395.13 um  62.8%        61.8%        top out
900.09, 255.97 and 395.55 um  62.4%        61.8%        both within 61.5 to 62.5%
============================= ============ ============ ==================

=============== ============================ ============== ============ =========
level           outline                      area           goal         limit
=============== ============================ ============== ============ =========
partition       1,300 x 900.09 um            1.170 mm2      1.170 mm2    1.175 mm2
``nfb_top``     3,980 x 2,196.06 um box,     8.740, L 6.206 8.740 mm2    8.772,
                notch from y 1,236.06 um     mm2                         L 7.0
``nfb_top_nw``  2,640 x 3,295.64 um box,     8.700, L 6.166 8.700 mm2    2,640 x
                notch from y 1,375.64 um     mm2                         3,322.7 um,
                                                                         L 7.0
=============== ============================ ============== ============ =========

The project's own area goals in ``signoff/`` held release 1.4's outlines and
now hold these. In ``nfb_top`` the strip is 255.97 um, the bottom row of
partitions stands from 295.97 to 1,196.06 um and ``u_slice0`` from
1,236.06 to 2,136.15 um, leaving a band of 59.9 um below the die's north
edge. In the derivative the strip is 395.55 um, the bottom row stands from
435.55 to 1,335.64 um, the arm from 1,375.64 to 2,275.73 um and 2,315.73
to 3,215.82 um, and the band above it is 79.8 um.

Power
~~~~~

During a test all 23 SRAMs make an access in every cycle, about three times
the partition banks' activity in the workload (34% of bank cycles), and
every controller's clock gate is open. The workload's power does not change
by much, because the controllers are gated off outside a test. Sign-off's
power and static drop checks therefore run once more at each level on a
configuration whose workload is the memory test (``signoff/LEVEL_mbist.toml``,
the window from ``mbist_start_ns`` to ``mbist_end_ns`` of the ``reset_reg``
run, 10,625 cycles inside the test), with the locked limits and an output
folder of their own. The tops count each partition at its own memory-test
power.

====================== ============= ============== ===============
figure, 150 MHz        partition     ``nfb_top``    ``nfb_top_nw``
====================== ============= ============== ===============
power, workload        8.421 mW      45.560 mW      44.639 mW
power, memory test     32.646 mW     172.185 mW     170.023 mW
static drop in the     0.048% /      0.104% /       0.088% /
test, VDD / VSS        0.043%        0.113%         0.095%
share of the drop      1.5%          1.0%           1.0%
====================== ============= ============== ===============

Priced by counted accesses (``make sram-counts`` and ``make sram-energy``
over the same window), the SRAMs draw 29.276 mW in each partition against
sign-off's 25.042 mW, and the chip comes to 192.1 mW against sign-off's
172.3 mW (on the layouts before the release's last flow fixes). A test
takes 12.9 uJ at 150 MHz by sign-off's figure (release-1.7).

Verification
------------

The reference model in ``model/`` comes before the RTL. ``nfb_model.py`` holds
the partition's cell path and the top's scheduler, pilots and preamble at beat
level, and ``bank_sweep.py`` the cycle model of the banks. Run
``python3 -m pytest model`` for the self-tests and
``python3 model/bank_sweep.py`` for the sweep. ``model/gen_cases.py`` writes
the cases in ``tests/cases/``.

The self-checking testbench is written from *Nitratine-FB interface* and
checks every output against its own model of the specification. Sign-off runs
it in the simulator (``signoff run signoff/nfb_top.toml --only bench``), and
*Nitratine-FB design review* gives the result of each run.

=================== ====================================================
run                 what it shows
=================== ====================================================
``workload``        sustained traffic on all slices; prints
                    ``FIGURE symbol_cycles`` and ``FIGURE lanes``, and
                    gives the activity for power
``stalls``          random ``ifft_ready`` stalls; the latency bound on
                    every beat, ``FIGURE request_latency``
``reset_clk``       ``rst_n`` alone in mid-traffic, then an access in the
                    first cycle after it; then ``reset_read_ack``
``reset_reg``       ``reg_rst_n`` alone in mid-traffic and during an
                    access, then an access in the first cycle after it
``regs``            every register's reset value, access and width
``reconfig``        a commit that changes N and the slice carriers, and a
                    PLP switch, in traffic
``starve``          one BICM stream paused mid-symbol and between frames;
                    then ``stop_before_first``
``preamble``        L1 blocks late, partial and restarted by the start mark
``ti_blocks_840``   eight and more consecutive TI blocks at N = 840
``ti_blocks_small`` the same at small N with fill
``drain``           an N change whose drain is held by an output stall
                    while the stream pauses and resumes; no dummy enters
                    the new block after its first cell; then
                    ``stop_after_first``
``stall_seen``      STATUS[3] and the revision, one case after another
                    with ``rst_n`` between them, then register reads at a
                    2 ns ``reg_clk`` (``reg_clk_fast``)
=================== ====================================================

The partition has a testbench of its own, ``tb/nfb_slice_tb.sv``, for what
only its pins show: inputs held through the reset release, more than 8,192
short symbols counted exactly, and the configuration read and response
timing.

Sign-off's bench check takes at most twelve runs, so later cases run at the
end of one of them: the three of release 1.8 after a reset at the end of
``reset_clk``, ``starve`` and ``drain``, and ``reg_clk_fast`` at the end of
``stall_seen``. Each also runs alone as a directed run (``make directed``),
as does ``reset_mid_read``, which is in no sign-off run:

===================== ==================================================
run                   what it shows
===================== ==================================================
``stop_after_first``  a BICM stream that stops between frames after the
                      first TI block: dummies complete its block, whose
                      cells come out, and the output goes on
``stop_before_first`` the same before block 0 is complete
``reset_read_ack``    ``rst_n`` at each of 48 ``clk`` edges of a held
                      read of ``ID``: no acknowledge in reset, and the ID
                      after the release
``reg_clk_fast``      ``reg_clk`` at 2 ns, outside the specified 25 MHz, so
                      that only the handshake orders access and answer:
                      reads on every access path return their register
``reset_mid_read``    ``rst_n`` once while the partitions read their TI
                      blocks, then each slice's first block after it
===================== ==================================================

A survivor of sign-off's mutant draws that a new case catches gets a file in
``tests/directed/mutants`` with its change at the source and the run that
must catch it. ``make directed-mutants`` applies each to a copy of the RTL,
in every instance of its module, and passes only if the run passes on the
RTL and ends in BENCH FAIL on the copy. Survivors that no port shows are
argued in runs/verify-06.

A change that must keep the function at the ports, as the power measures
must, is held to an earlier release's RTL by ``make port-compare``: it
records every input and output of the top and of each partition at every
clock edge of every run of that release's testbenches, on the current RTL
and on the earlier one from the repository's history, and compares them from
the first reset on. Release 1.6.1 is the reference, and ``reset_clk`` is left
out since 1.8, whose register port acknowledges a read held through
``rst_n`` up to two ``reg_clk`` cycles later.
