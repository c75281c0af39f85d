Nitratine-FB plan
=================

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2 at 130 MHz. It sends one 8 MHz C2 signal (4K FFT,
3,408 carriers) to an IFFT neighbour, P = 2 carriers of 24-bit I/Q a cycle. Four
partitions (``nfb_slice``, hardened once and placed four times) each build one
data slice of up to 840 carriers, time-interleaved over four symbols. The top
(``nfb_top``) places the slices around notches, adds the pilots, builds the
preamble from L1 part 2 cells and merges everything into the output stream.

The ports, registers and behaviour are specified in ``interface.rst``. This
plan gives the design behind them: data flow, memories, floorplan, clocks,
budgets and sizes.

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
     - Prefetches the read half, one word (two cells) an access, into 16 cells,
       and hands out up to P cells a cycle in request order.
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
       against one of 11 credits.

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
``interface.rst``.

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
this bank plan. The sizing rule therefore
chooses between P = 1 and P = 2 only.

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
stall no beat waits longer than the credits allow. Full rate needs 9 credits
when a transfer frees its credit for the next cycle's issue, and 10 when the
credit counter is registered. More credits would not raise the throughput and
would lengthen every request after a stall. The model's output-stage check
(``test_request_latency_bound_with_stalls``) gives a worst latency of 10 cycles
under random stalls as ``interface.rst`` defines it at the ports, and 8 without
stalls.

Each path between a top register and a partition register is a single cycle
over up to 2.5 mm, repeated in the top strip or the channels.

Floorplan
---------

The die is drawn as an L around the IFFT neighbour, which holds the north-east
corner. ``initialize_floorplan`` takes the L as a polygon. If a later step fails
on the polygon, the fallback is the bounding box with the notch blocked for
placement and routing on every layer, and that run is recorded. The hand-off LEF
gives the L as its outline (OVERLAP shapes), so that it does not cover the
neighbour.

============================ ==================== ===========
figure                       size                 area (mm2)
============================ ==================== ===========
bounding box                 3.98 x 2.33 mm       9.27
notch (IFFT neighbour)       x 1.34 to 3.98,      2.53 (27%)
                             y 1.37 to 2.33
L                                                 6.74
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
     - 0 to 0.33
     -
   * - ``u_slice1``
     - 0 to 1.30
     - 0.37 to 1.33
     - R0
   * - ``u_slice2``
     - 1.34 to 2.64
     - 0.37 to 1.33
     - R0
   * - ``u_slice3``
     - 2.68 to 3.98
     - 0.37 to 1.33
     - MY
   * - ``u_slice0``
     - 0 to 1.30
     - 1.37 to 2.33
     - R0
   * - notch (outside the L)
     - 1.34 to 3.98
     - 1.37 to 2.33
     -

Instances are placed R0 or MY only, because a rotation would turn the SRAMs'
and the grid's preferred directions. Channels between partitions are 40 um and
hold routing and repeaters only.

Inside the partition, three SRAMs sit on the north edge (R0, pins facing south)
and two at the ends of the south edge (MX, pins facing north), with the logic
band between them. The signal pins are all on the south edge between the two
south SRAMs, so one pin placement serves every instance, mirrored or not.
``u_slice1`` to ``u_slice3`` face the top strip directly. ``u_slice0``'s nets
cross ``u_slice1`` on TopMetal1, where its straps leave tracks.

All BICM pins are on the west end of the top strip. The streams of ``u_slice2``
and ``u_slice3`` cross the L inside the strip. The ``ifft_*`` pins are on the
notch's south edge, an inner edge of the L, at the mouth of the channel between
``u_slice2`` and ``u_slice3``, and the merge lies in the strip below them. The
register port and scan pins are on the south edge. In the strip, the preamble
buffers lie at the west end near the L1 input and the pilot map near the
scheduler, each with pins facing the logic.

Sizes
~~~~~

The outlines come from the planned cell counts at the starting utilization.
The average cell area of 19 um2 is an estimate for a design of this kind in
SG13G2 (a scan flop is 64 to 69 um2, a NAND2 7.3 um2) and will be replaced by
the synthesized figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - partition
     - top
   * - planned cells
     - 26,000
     - 23,000
   * - cell area at 19 um2 a cell
     - 0.49 mm2
     - 0.44 mm2
   * - placement area at 63% / 62%
     - 0.78 mm2
     - 0.70 mm2
   * - SRAMs with 10 um halos
     - 5 x 0.092 = 0.46 mm2
     - 3 x 0.170 = 0.51 mm2
   * - needed
     - 1.25 mm2
     - 1.21 mm2
   * - outline
     - 1.30 x 0.96 mm = 1.25 mm2
     - strip 3.98 x 0.33 mm = 1.31 mm2

Three 416.64 um SRAMs take 1,250 um of the partition's 1,300 um width, which
leaves about 12 um at each halo. The two south SRAMs leave a 447 um stretch of
the south edge between them, for 126 signal pins.

Measured sizes
~~~~~~~~~~~~~~

The figures below are the planned ones. They will be replaced by those of the
first synthesis, and the outlines sized again from them at 63% and 62%.

============ =============== ==============
level        planned cells   synthesized
============ =============== ==============
partition    26,000          not yet run
top          23,000          not yet run
============ =============== ==============

Clocks, resets and test
-----------------------

============= ========= ============================ ==================
clock         period    domain                       modes
============= ========= ============================ ==================
``clk``       7.692 ns  everything but the reg side  func
``clk``       40 ns     scan shift                   shift
``reg_clk``   40 ns     register port, ``reg_clk``   func, shift
============= ========= ============================ ==================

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

SRAM read path
~~~~~~~~~~~~~~

The SRAM read path binds the clock. The figures below come from the SRAM's
liberty model at the slow corner and are estimates until flat timing with
extracted parasitics confirms them.

================================================ ==========
item                                             ns
================================================ ==========
period                                           7.692
read data after the SRAM clock, light load       6.46
with the 5% derate                               6.78
clock uncertainty                                0.23
setup of the scan capture flop                   0.31
wire to the capture flop                         0.05
left                                             0.32
================================================ ==========

Each read data bit therefore drives one capture flop within 30 um of its pin
and nothing else. The SRAM clock pins are taken about 0.5 ns (slow) ahead of
their capture registers, which raises the margin to about 0.8 ns. The SRAM's
address and data inputs pay for it from about 5 ns of spare time, since they
have negative setup. The early clock also helps their hold, which is 0.3 to
0.4 ns at the fast corner.

Port budgets
------------

Every partition port is registered within 50 um of its pin. Of each 7.692 ns
cycle the partition gets 1.5 ns at its pins and the top the rest.

For an input, the 1.5 ns covers 0.23 ns of uncertainty, 0.31 ns of setup,
about 0.3 ns of pin buffer and 50 um of wire, and 0.66 ns for the difference in
clock arrival between the top's launch register and the partition's capture
register. For an output it covers the clock-to-output of the port register
(about 0.5 ns at slow), the same buffer and wire, the uncertainty and the clock
difference.

The top then has 6.19 ns from its register to the partition pin, or from the
pin to its register. A launch takes about 0.5 ns and a repeated wire of 3 mm on
Metal5 or TopMetal1 about 1.5 ns (estimate), so the top keeps about 4 ns for its
own logic and for detours.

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
     - period 7.692 ns
     - main clock
   * - ``clk``
     - shift
     - period 40 ns
     - scan shift at 25 MHz
   * - ``bicm_valid``, ``bicm_cell``, ``req_lanes``, ``req_first``,
       ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - func
     - input delay max 6.19 ns, min 0.30 ns
     - top's share of the cycle; the top's shortest path is a register and a
       repeated wire
   * - ``bicm_ready``, ``slice_ready``, ``cell_valid``, ``cell_iq``,
       ``cfg_rdata``
     - func
     - output delay max 6.19 ns, min 0.0 ns
     - top's share; the top's capture registers hold on their own
   * - ``scan_in``, ``scan_en``
     - shift
     - input delay 20 ns
     - half the shift cycle
   * - ``scan_out``
     - shift
     - output delay 20 ns
     - half the shift cycle
   * - ``scan_mode``, ``scan_en``
     - both
     - constant 0 in func; ``scan_mode`` 1 in shift
     - test pins
   * - ``rst_n``
     - both
     - false path to the reset synchronizer
     - asynchronous assert, release synchronized inside
   * - inputs
     - both
     - driving cell ``sg13g2_buf_4``
     - the top's repeater next to the pin
   * - outputs
     - both
     - load 20 fF
     - the top's first repeater and 50 um of wire

Top ``nfb_top``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - ports
     - mode
     - constraint
     - reason
   * - ``bicm_valid``, ``bicm_cell``, ``bicm_l1_valid``, ``bicm_l1_cell``
     - func
     - input delay 3.4 ns on ``clk``
     - BICM neighbour
   * - ``bicm_ready``, ``bicm_l1_ready``
     - func
     - output delay 2.7 ns on ``clk``
     - the BICM neighbour captures them as the IFFT neighbour does
   * - ``ifft_valid``, ``ifft_iq``, ``ifft_first``, ``ifft_preamble``
     - func
     - output delay 2.7 ns on ``clk``
     - IFFT neighbour
   * - ``ifft_ready``
     - func
     - input delay 3.4 ns on ``clk``
     - launched by the IFFT neighbour's register like a BICM cell; leaves 4 ns
       for the output register's hold and the queue's read
   * - ``reg_*``
     - func, shift
     - 18 ns in and out on ``reg_clk``
     - register port
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift
     - 18 ns in and out on ``clk`` (40 ns)
     - same south-edge pin class and rate as the register port
   * - ``scan_mode``, ``scan_en``
     - both
     - constant 0 in func; ``scan_mode`` 1 in shift
     - test pins
   * - ``rst_n``, ``reg_rst_n``
     - both
     - false path to the reset synchronizers
     - asynchronous
   * - inputs
     - both
     - driving cell ``sg13g2_buf_4``
     - a neighbour's output driver
   * - outputs
     - both
     - load 20 fF
     - a neighbour's input register over a short wire

A project script holds each partition budget against the flat arrival in all
four instances.

Power grid
----------

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
that are the partition's supply pins. The top routes signals up to TopMetal1 and
draws the chip's TopMetal2 straps over the whole L, joined to the partitions'
TopMetal1 pins. Those straps feed IR analysis.

The static drop allowed on each rail, 2.5%, is split between the levels,
because their drops add.

========== ======== ================== ==================
level      share    at 1.2 V nominal   at 1.08 V (slow)
========== ======== ================== ==================
partition  1.5%     18 mV              16 mV
top        1.0%     12 mV              11 mV
total      2.5%     30 mV              27 mV
========== ======== ================== ==================

Verification
------------

The reference model in ``model/`` comes before the RTL. ``nfb_model.py`` holds
the partition's cell path and the top's scheduler, pilots and preamble at beat
level, and ``bank_sweep.py`` the cycle model of the banks. Run
``python3 -m pytest model`` for the self-tests and
``python3 model/bank_sweep.py`` for the sweep. ``model/gen_cases.py`` writes
the cases in ``tests/cases/``.

The self-checking testbench is written from ``interface.rst`` and checks every
output against its own model of the specification.

=================== ====================================================
run                 what it shows
=================== ====================================================
``workload``        sustained traffic on all slices; prints
                    ``FIGURE symbol_cycles`` and ``FIGURE lanes``, and
                    gives the activity for power
``stalls``          random ``ifft_ready`` stalls; the latency bound on
                    every beat, ``FIGURE request_latency``
``reset_clk``       ``rst_n`` alone in mid-traffic, then an access in the
                    first cycle after it
``reset_reg``       ``reg_rst_n`` alone in mid-traffic and during an
                    access, then an access in the first cycle after it
``regs``            every register's reset value, access and width
``reconfig``        a commit that changes N and the slice carriers, and a
                    PLP switch, in traffic
``starve``          one BICM stream paused mid-symbol and between frames
``preamble``        L1 blocks late, partial and restarted by the start mark
``ti_blocks_840``   eight and more consecutive TI blocks at N = 840
``ti_blocks_small`` the same at small N with fill
=================== ====================================================
