Nitratine-FB partition integration
==================================

The data-slice partition ``nfb_slice`` is hardened once and placed four times
in ``nfb_top``, as ``u_slice0`` to ``u_slice3``. It is a block of
1,300 x 900.09 um that holds its five SRAMs, its memory-test controller, its
own clock tree, its reset synchronizer and four scan chains. Every signal pin
is on its south edge and its supply pins are TopMetal1 straps
(top-05-partition-abstract). Release 1.4 took 28.9 um off its height and
none off its south edge, so every pin stands where it stood in release 1.3
(area-02). Release 1.5 changed the clock (150 MHz), the partition's clock
lead and its insertion delay, and the budgets that follow the period.
Release 1.7 adds the memory test and makes the partition 24.99 um taller on
its north side. Its ports, pins and budgets are those of 1.5.

These notes describe release 1.7. Later RTL changes need a reason from a
report, a review or a failing test, and the views below are rebuilt from the
RTL by ``make handoff BLOCK=nfb_slice``. The port budgets and pins below are
also given to sign-off in the partition's configuration.

Pins
----

The 126 signal pins lie on the south edge (y = 0) between the two south SRAMs,
3.36 um apart. Each pin is 0.2 um wide and 0.72 um deep. The pins are on
Metal2 and Metal4 in turn, and every group starts with Metal2 at its west end.
Within a group the pins follow the dictionary order of their names, so bit 0
of a bus is the westmost. Widths are for ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 8 8 14 10

   * - group
     - ports, west to east
     - dir
     - width
     - edge
     - x of the west pin edges (um)
     - layer
   * - scan in
     - ``scan_en``, ``scan_in[3:0]``, ``scan_mode``
     - in
     - 6
     - south
     - 440.06 to 456.86
     - Metal2, Metal4
   * - BICM
     - ``bicm_cell[15:0]``, ``bicm_ready``, ``bicm_valid``
     - in, ``bicm_ready`` out
     - 18
     - south
     - 460.22 to 517.34
     - Metal2, Metal4
   * - configuration
     - ``cfg_addr[7:0]``, ``cfg_rdata[15:0]``, ``cfg_sel``,
       ``cfg_wdata[15:0]``, ``cfg_write``
     - in, ``cfg_rdata`` out
     - 42
     - south
     - 520.70 to 658.46
     - Metal2, Metal4
   * - clock and reset
     - ``clk``, ``rst_n``
     - in
     - 2
     - south
     - 661.82 to 665.18
     - Metal2, Metal4
   * - requests
     - ``req_first``, ``req_lanes[1:0]``, ``slice_ready``
     - in, ``slice_ready`` out
     - 4
     - south
     - 668.54 to 678.62
     - Metal2, Metal4
   * - cells
     - ``cell_iq[47:0]``, ``cell_valid[1:0]``
     - out
     - 50
     - south
     - 681.98 to 846.62
     - Metal2, Metal4
   * - scan out
     - ``scan_out[3:0]``
     - out
     - 4
     - south
     - 849.98 to 860.06
     - Metal2, Metal4

The meaning and timing of each port are given in *Nitratine-FB interface*,
section Partition ports. Every input is registered and every output is driven
from a register, each within 50 um of its pin and behind a buffer
(slice-03-port-registers, slice-05-port-buffers).

Port budgets
------------

Every budget counts from the mean clock arrival at the partition's registers,
not from the ``clk`` pin. Of each cycle the partition keeps 1.5 ns at its
pins. The top gets the rest for its launching register, its clock-to-output
and up to 2.5 mm of repeated wire to the pin, and likewise from the pin to
its capturing register: 5.167 ns of the 6.667 ns cycle at 150 MHz, the grade
that the partition is signed off at, and 6.192 ns at 130 MHz. The top's
shortest path to an input must take at least 0.3 ns at either grade.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - mode
     - input delay, max / min
     - output delay, max / min
   * - ``bicm_valid``, ``bicm_cell``, ``req_lanes``, ``req_first``,
       ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - func, shift
     - 5.167 / 0.3 ns
     -
   * - ``bicm_ready``, ``slice_ready``, ``cell_valid``, ``cell_iq``,
       ``cfg_rdata``
     - func, shift
     -
     - 5.167 / 0 ns
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - func
     - 5.167 / 0.3 ns
     -
   * - ``scan_out``
     - func
     -
     - 5.167 / 0 ns
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - shift
     - 20 / 0.3 ns
     -
   * - ``scan_out``
     - shift
     -
     - 20 / 0 ns

Every input is driven by an ``sg13g2_buf_4`` and every output carries 20 fF.
The table gives the 150 MHz budgets, which hold at 130 MHz too, since a
longer period only widens the top's share. The shift clock is 40 ns. ``scan_en`` and ``scan_mode`` are held at 0 in
function mode, and ``scan_mode`` at 1 in shift. The budgets are stated in
``constraints/nfb_slice_ports.sdc`` and repeated for sign-off as the
``[[timing.port]]`` entries of ``signoff/nfb_slice.toml``.

``make flat-timing`` checks these budgets in the top. It times the top flat
with the partition's netlist in all four instances, from each level's final
netlist and sign-off's own parasitics of each corner, and compares the latest
and earliest arrival of every group at every pin of every instance with its
budget, counted from that instance's mean clock arrival. An input must arrive
no later than its ``-max`` and no earlier than its ``-min``, an output no
later than the period less its ``-max`` and no earlier than minus its
``-min``. The check writes the table to ``build/flat/flat_budgets.txt``
(flat-01-signoff-parasitics). Two things need care in the top:

* An output must not drive a long wire from its port buffer, which is an
  ``sg13g2_buf_2``. The top's flow puts a repeater next to every output pin
  and a ``sg13g2_buf_4`` ahead of every input pin
  (top-08-partition-repeaters).
* An input must not arrive too early. The top's hold repair sees only what
  the partition's port registers need, and paths from the top's registers and
  the scan inputs straight from the top's pins came as little as 0.101 ns
  after the mean at fast. The top's flow therefore puts delay cells ahead of
  the pin repeaters of every input short of 0.3 ns plus a 0.05 ns margin
  (top-09-early-budgets).

Views
-----

``make handoff BLOCK=nfb_slice`` writes every view of the partition from its
final layout into ``build/handoff/nfb_slice/``, building the flow from
synthesis where needed, and ``make handoff BLOCK=nfb_top`` does the same for
the top once the partition is built. ``make check-handoff BLOCK=...`` then
checks each view against what it claims and fails on any failure or missing
view (runs/handoff-01).

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 12 30

   * - view
     - make target
     - file in ``build/handoff/BLOCK/``
     - corner or mode
     - checked against
   * - GDS
     - ``make handoff``
     - ``BLOCK.gds``
     -
     - present; merged from the final DEF with the SRAMs' and partitions' GDS
   * - LEF
     - ``make handoff``
     - ``BLOCK.lef``
     -
     - the final DEF: size, outline, notch, pin names, layers and shapes
       within 0.005 um
   * - Liberty
     - ``make handoff``
     - ``BLOCK_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow, typ, fast
     - flat timing of the netlist and SPEF of the corner: setup and hold
       within 0.010 ns, clock to output within 0.010 ns
   * - netlist
     - ``make handoff``
     - ``BLOCK.v``
     -
     - the RTL, by equivalence
   * - netlist with supplies
     - ``make handoff``
     - ``BLOCK.supplies.v``
     -
     - ``VDD`` and ``VSS`` on every instance, then the RTL by equivalence
   * - SPEF
     - ``make handoff``
     - ``BLOCK_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - slow, typ, fast
     - extracted as sign-off extracts; used by the Liberty check
   * - SDC
     - ``make handoff``
     - ``BLOCK_func.sdc``, ``BLOCK_shift.sdc``
     - func, shift
     - read on the plain netlist with no warning; no ``source`` and no
       variable
   * - base-layer digest
     - ``make handoff``
     - ``BLOCK.base.txt``
     -
     - the GDS: SHA-256 over every layer but Metal1 to TopMetal2 and their
       vias, through the hierarchy

``HANDOFF=DIR`` writes the views elsewhere. The SPEF files are the kit's extraction rules at nominal with the
capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off scales it.
Each Liberty file is timed from the layout with the SPEF of its corner, one
corner a session, from the func constraints without ``set_driving_cell``. The
SDC files name no library and need nothing from ``constraints/``. Their port
delays count from the mean clock arrival at the block's registers, which the
``-reference_pin`` register of each delay stands for.

The LEF is a ``CLASS BLOCK`` of 1300 by 900.09 um for the partition. It gives the
signal pins on Metal2 and Metal4, ``VDD`` and ``VSS`` on TopMetal1, and
obstructions over the whole block on Metal1 to Metal5. TopMetal1 carries no
obstruction, so the top can route across the partition between its straps.
The top's LEF has the L as its ``OVERLAP`` outline and leaves the notch open
on every layer.

Note that a model's output pin carries the capacitance of the wire behind
it, and its clock-to-output tables start at that load. A timer must add the
pin's own capacitance to the external load, as OpenSTA does. Since
top-11-port-buffers every port of either level meets one buffer beside its
pin, so that capacitance is small: in the top's Liberty at slow at most
7.4 fF on an input and 4.5 fF on an output (release-1.0), with ``clk`` at
53 fF and ``reg_clk`` at 9.0 fF (release-1.1; 28 and 106 fF in release-1.0,
before ``reg_clk`` met one buffer beside its pin), and output transitions up
to 0.119 ns. Before that
fix the top's IFFT outputs drove up to 1.5 mm of wire from their buffers
(handoff-02-top-liberty).

The top's flow reads the partition's LEF and Liberty from
``build/nfb_slice/abstract/`` and its GDS from ``build/nfb_slice/final.gds``,
which ``make finish abstract BLOCK=nfb_slice`` builds. These are the same
files as the hand-off views, since ``make handoff`` copies them. The top's sign-off
reads the same files and the partition's own sign-off report,
``build/signoff/nfb_slice/report.json``, which
``signoff run signoff/nfb_slice.toml`` writes.

The partition's sign-off with the release bars gave SIGNOFF PASS at
6.667 ns (release-1.5, commit ``ccd2b64``), with setup slack +0.470 ns and
hold slack +0.111 ns over both modes and every corner; at 7.692 ns the same
layout has +0.470 ns and +0.111 ns, since its worst setup is the input
budget at its pins, which follows the period. Its final netlist is proved equal
to the RTL, its four scan chains shift, and flat timing in the top on
sign-off's parasitics meets every budget, late and early, in all four
instances (release-1.5; tables in ``doc/acceptance/flat_timing.txt``).

Placement
---------

Each instance is placed R0 or MY, never rotated. A rotation would turn the
SRAMs' and the grid's preferred directions, and MX or R180 would put the pins
on the north edge. Since every signal pin is on the south edge, one pin
placement serves all four instances. Under MY the order along the edge runs
from east to west.

============ ========== ========== ===========
instance     x (um)     y (um)     orientation
============ ========== ========== ===========
``u_slice1`` 0          286.94     R0
``u_slice2`` 1,340      286.94     R0
``u_slice3`` 2,680      286.94     MY
``u_slice0`` 0          1,202.04   R0
============ ========== ========== ===========

The figures are the lower-left corners in release 1.4 (area-04).
``u_slice1`` to ``u_slice3`` face the top strip across a 40 um channel.
``u_slice0`` faces ``u_slice1``, and its nets cross ``u_slice1`` on TopMetal1.
The channels between the partitions are 40 um wide and hold routing and
repeaters only.

Second product
~~~~~~~~~~~~~~

A second SoC places the IFFT and upconverter neighbour, 1,320 x 1,920 um, in
the north-west corner and gives the block a box 2,640 um wide. The
derivative ``nfb_top_nw`` lays out the same netlist of ``nfb_top`` with the
same partition in an L of 6.066 mm2 inside a box of 2,640 x 3,257.84 um
(plan, section Derivative outline). Its views carry the file names
``nfb_top_nw.*`` and the cell name ``nfb_top``, as its netlist does.

============ ========== ========== ===========
instance     x (um)     y (um)     orientation
============ ========== ========== ===========
``u_slice1`` 0          422.74     R0
``u_slice2`` 1,340      422.74     R0
``u_slice3`` 1,340      1,337.84   R0
``u_slice0`` 1,340      2,252.94   R0
============ ========== ========== ===========

The notch is x 0 to 1,320 um and y 1,337.84 to 3,257.84 um. ``u_slice2``,
``u_slice3`` and ``u_slice0`` share R0, so their TopMetal1 straps line up
and the arm's wires run straight over them between the straps. The BICM
pins are on the west edge from y = 201.34 to 382.74 um, the ``ifft_*`` pins
on the notch's south edge from x = 1,222.6 to 1,296.0 um, and the register
port, scan, clock and reset pins on the south edge from x = 2,423.5 um to
its east end. Every partition net that crosses another partition has two
``buf_8`` waypoints in the channels, so that it crosses each partition in
one straight TopMetal1 leg. ``u_slice3``'s nets run west under the notch
and down over ``u_slice1``, and ``u_slice0``'s straight down over
``u_slice3`` and ``u_slice2``. The arm's nets to and from the scan ports run
straight down below their pins. In the routed layout 99, 109 and 103 nets
cross ``u_slice1``, ``u_slice2`` and ``u_slice3`` on TopMetal1, of the 175
that global routing may lay between the straps (nw-04).

Both tops hold the partition's budgets as its constraints state them: every
input within 0.3 to 5.167 ns of the instance's mean clock arrival at its
registers, every output within 1.5 ns of it, and the reset pin within one
``clk`` period from ``rst_n``, of which the partition takes 2.0 ns. The
tops' flows repair against a budget view of the partition, in which every
input's setup check is the late budget and every output's delay at slow the
late budget of the top's side (plan, section Port budgets), and delay the
early inputs to 0.3 ns by passes of their own. Flat timing of release 1.6.1
meets all 402 budget comparisons in both tops, in both modes at slow, typ
and fast. The worst margin of each port group in each instance is in
``doc/acceptance.rst``. The derivative's latest input comes 4.607 ns after
the mean (``cfg_in`` of ``u_slice3`` at slow) and its earliest 0.307 ns
(``scan_in`` of ``u_slice2`` at fast). In ``nfb_top`` they are
4.686 ns (``cfg_in`` of ``u_slice0``) and 0.370 ns (``scan_in`` of
``u_slice0``).

The clock may cross the partitions on TopMetal1. In the derivative the mean
arrival at slow is 3.370 ns at the top's registers and 3.188 to 3.274 ns in
the four partitions. The top's SRAMs lead their capture registers by
1.93 ns. Power, energy and the static drop of each top at both grades are in
the README and runs/release-1.6.1.

Supply
------

``VDD`` and ``VSS`` are the partition's TopMetal1 straps. They are 2.2 um wide,
run the full height of the block and repeat every 50.4 um for each net, with
``VSS`` at x = 17.3 um and ``VDD`` at x = 42.5 um first (slice-06-grid). Inside,
they feed Metal1 rails and Metal5 straps over the SRAMs' Metal4 supply pins.

The top draws the chip's TopMetal2 straps, 4 um wide every 50 um, over the
whole L. A macro grid for ``nfb_slice`` places TopMetal1 to TopMetal2 vias
wherever those straps cross the partition's supply pins. The partition needs
no other supply connection.

The static drop allowed on each rail is 2.5%, split between the levels because
their drops add.

=========== ====== ================= ======================================
level       share  at 1.2 V nominal  measured
=========== ====== ================= ======================================
partition   1.5%   18 mV             VDD 0.027%, VSS 0.029% (release-1.5)
top         1.0%   12 mV             VDD 0.067%, VSS 0.070% (release-1.6.1)
=========== ====== ================= ======================================

Sign-off feeds the partition over its TopMetal1 pins and the top over its
TopMetal2 straps, at the typical corner with the activity of the testbench's
workload.

Power
-----

Sign-off's power check gives each level's power on the testbench's
``workload`` run, at the typical corner, from that run's activity on the
final netlist and the extracted parasitics. The partition's figure comes from
the activity of ``u_slice0``, and the chip counts each of the four instances
at the partition's own figure beside the top's own cells. The energy of one
data symbol follows from the 1,712 cycles a symbol takes in the workload::

  symbol energy (nJ) = power (mW) x 1,712 x period (ns) / 1000

The figures below are release 1.5's, one layout at both grades, beside
release 1.4's at 130 MHz. The 150 MHz column is the release's sign-off
(release-1.5). The 130 MHz column comes from sign-off's power check run on the
same layout with ``-D grade=130 -D period=7.692``, which runs the workload at
7.692 ns. That run of the top counts each partition at the partition's own
150 MHz figure, so the chip's 130 MHz figure replaces the four copies with
the partition's 130 MHz run: 42.875 - 4 x (8.288 - 7.489) = 39.680 mW. The
rows with counted SRAM energy come from ``make sram-energy`` on the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.5 at 150 MHz
     - 1.5 at 130 MHz
     - 1.4 at 130 MHz
   * - partition power, sign-off
     - 8.288 mW
     - 7.489 mW
     - 7.534 mW
   * - partition energy per data symbol, sign-off
     - 94.6 nJ
     - 98.6 nJ
     - 99.2 nJ
   * - partition power, counted SRAM energy
     - 11.847 mW
     - 10.475 mW
     - 10.520 mW
   * - partition energy per data symbol, counted SRAM energy
     - 135.2 nJ
     - 137.9 nJ
     - 138.5 nJ
   * - top's own cells, sign-off
     - 10.759 mW
     - 9.725 mW
     - 9.580 mW
   * - chip power, sign-off
     - 43.910 mW
     - 39.680 mW
     - 39.716 mW
   * - chip energy per data symbol, sign-off
     - 501.2 nJ
     - 522.5 nJ
     - 523.0 nJ
   * - chip power, counted SRAM energy
     - 60.379 mW
     - 53.508 mW
     - 53.543 mW
   * - chip energy per data symbol, counted SRAM energy
     - 689.2 nJ
     - 704.6 nJ
     - 705.1 nJ

The energy of a data symbol is bounded by the project's goals at both
grades: at most 104.2 nJ for the partition and 549.2 nJ for the chip, 5%
above release 1.4's. It falls at 150 MHz because the clock tree's and the
leakage's share per cycle is spread over shorter cycles.

SRAM accesses
~~~~~~~~~~~~~

``make sram-counts`` runs the workload on the RTL with a monitor at the pins
of every SRAM. From the reset release on it counts, at every clock edge, the
cycles in which each SRAM is enabled, reads and writes, and writes the table
to ``build/verify/power/sram_counts.tsv``. On release 1.4's RTL it counted
75,168 cycles. Per 1,000 workload cycles:

=========================================  ==========  ==========  ======  ======
SRAM                                       kind        enabled     reads   writes
=========================================  ==========  ==========  ======  ======
``u_slice_mem.u_banks.bank[0]``            512x32      147.63      58.18   89.45
``u_slice_mem.u_banks.bank[1]``            512x32      147.62      58.18   89.44
``u_slice_mem.u_banks.bank[2]``            512x32      147.48      58.11   89.37
``u_slice_mem.u_banks.bank[3]``            512x32      147.67      58.20   89.47
``u_slice_mem.u_banks.bank[4]``            512x32      147.47      58.10   89.37
``u_pilot_map``                            512x64      113.63      102.29  11.33
``u_preamble.g_buffer[0]``                 512x64      66.15       9.47    56.67
``u_preamble.g_buffer[1]``                 512x64      66.17       9.50    56.67
=========================================  ==========  ==========  ======  ======

The banks count alike in all four partitions. Every enabled cycle is either a
read or a write, and no SRAM reads and writes in the same cycle.

Counted SRAM energy
~~~~~~~~~~~~~~~~~~~

Sign-off weighs each of the SRAM Liberty's access energies, which depend on
the enable, write and read pins together, by the product of those pins'
separate duty cycles, as if they were independent. It therefore counts about
a fifth of the SRAMs' access energy (power-01). ``make sram-energy`` prices
the counted accesses instead, each at the ``A_CLK`` internal power of the
Liberty's read or write state at the typical corner:

=========  ===========  ============
kind       read (pJ)    write (pJ)
=========  ===========  ============
512x32     36.01        42.32
512x64     68.90        80.02
=========  ===========  ============

The counted SRAM power is the sum over the SRAMs of reads times the read
energy plus writes times the write energy, divided by the counted cycles and
by the period. The power with counted SRAM energy is sign-off's power less
sign-off's SRAM share plus the counted SRAM power. At the top each partition
instance counts at the partition's figures, as sign-off counts it.

=====================================  ==================  ==================
SRAMs                                  sign-off's share    counted
=====================================  ==================  ==================
partition, 150 MHz (release 1.5)       0.849 mW (10.2%)    4.408 mW
partition, 130 MHz (release 1.5)       0.835 mW            3.821 mW
top's own three, 150 MHz               0.517 mW            2.750 mW
top's own three, 130 MHz               0.500 mW            2.384 mW
chip, 23 SRAMs, 150 MHz                3.913 mW (8.9%)     20.383 mW
chip, 23 SRAMs, 130 MHz                3.840 mW            17.668 mW
=====================================  ==================  ==================

Counted SRAM energy does not depend on the grade: each access costs the
same, and a data symbol takes the same accesses. Sign-off's share grows
little with the clock, since it weighs the access energies by duty cycles.

To compute the figures of a level, run ``make sram-counts`` once and then
``make sram-energy LEVEL=nfb_slice PERIOD=7.692`` or ``LEVEL=nfb_top``, with
``SIGNOFF_OUT`` set to the folder of the sign-off runs (``build/signoff`` by
default). The table and the formulas are printed and written to
``build/power/LEVEL_PERIOD.txt``, and the figures to a JSON file beside it. The
target stops on a missing file, Liberty group or SRAM row, when the instance
table and the partitions do not add up to sign-off's ``power_mw``, and at the
top when the partition's report is not the one that the top's sign-off read.
Given a period other than the one sign-off ran at, it scales sign-off's
dynamic power by the ratio of the periods and marks every figure as an
estimate. The 130 MHz runs above check timing and power only, so they carry
no ``bench_symbol_cycles`` and the target stops on them. Their counted
figures were computed by the same formulas by hand, with the 1,712 cycles of
the release's bench and the SRAM instances' power from each run's
``power/instances.tsv``.

What the figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Glitch power. Sign-off's activity comes from a run without cell delays.
* The SRAMs' real access energy, in sign-off's figures. Their SRAM share is
  the duty-weighted one above, about a fifth of the counted accesses.
* In the counted figures, the SRAMs' energy on their other pins (address,
  data and enables), their output nets and their leakage. These are dropped
  with sign-off's share, of which they are a part.
* Any corner but typical.

Clock
-----

The partition runs at 150 MHz (``clk`` of 6.667 ns) or 130 MHz (7.692 ns)
from the same layout. It builds its own tree from its ``clk`` pin, of
``buf_4`` and ``buf_8``, with almost every register behind one of 416 clock
gates of up to eight registers. The SRAMs hang on a branch of their own from
the pin, and five delay buffers ahead of the register tree clock them
1.36 ns before their capture registers at the slow corner, since an SRAM
read takes 6.8 ns with the derate. At the slow corner the registers' mean
latency is 1.82 ns in release 1.5 (1.12 ns in 1.4), with 0.11 ns of skew.
The Liberty gives this insertion delay as the ``clk`` pin's
``min_clock_tree_path`` (0.45 ns, the SRAM branch) and
``max_clock_tree_path`` (1.65 to 1.83 ns at slow, 1.04 to 1.09 ns in 1.4)
arcs, so a top built for release 1.4's views must balance its tree again. ``scan_en`` opens
every gate, so the chains shift as before.

The top's clock tree reads that delay from the Liberty and balances its own
registers against the partitions' registers. Because the port budgets count
from the mean arrival at the partition's registers, the top must keep that
balance for the budgets to hold. In flat timing at slow in func mode the
mean arrival is 3.164 ns at the top's registers and 2.984 to 3.055 ns in the
four partitions (release-1.6.1; 3.334 and 3.217 to 3.258 ns in release 1.6),
and the top's ``clk`` pin meets one ``sg13g2_buf_8``. Balanced against the
partitions, the top's registers came 2.375 ns after its own SRAMs at slow in
release 1.5, which the SRAM inputs paid for. Release 1.6 delays the SRAM
branch to a lead of 1.93 ns, set from what the reads need (speed-06).

Scan
----

The partition has four scan chains on ``clk``, from ``scan_in[c]`` to
``scan_out[c]``. Its registers are swapped for muxed scan flops after the
floorplan and stitched by location after the first global placement, so the
chains exist only in the layout's netlist. In the RTL ``scan_out`` is tied to
0. The chains hold 804 or 805 flops (release-1.5), and every chain shifts
through in the final netlist. The first flop of every synchronizer stays out of the
chains.

``scan_en`` selects shift and also opens every clock gate, as its test enable.
``scan_mode`` = 1 bypasses the reset synchronizer. In the top, ``u_slice``\ s
takes ``scan_in[4s+3:4s]`` and drives ``scan_out[4s+3:4s]``.

Reset
-----

``rst_n`` asserts the partition's reset asynchronously, and the partition
synchronizes the release itself over two flops. The top therefore distributes
``rst_n`` without a synchronizer of its own for the partitions. Because the
four partitions can release one cycle apart, the top sends no configuration
access to them in the first four cycles after its own release (*Nitratine-FB
interface*, section Resets).

``scan_mode`` = 1 bypasses the synchronizer, so in test ``rst_n`` reaches every
register straight from the pin. Inside the partition the path from ``rst_n``
is held to 2.0 ns in function mode and 10 ns in shift, without a hold check.
While the partition is in reset, ``bicm_ready``, ``slice_ready`` and
``cfg_rdata`` are 0.

Memory test
-----------

Each partition and the top have a memory-test controller that tests their
SRAMs at speed through the macros' BIST ports: five banks of 512 x 32 in
each partition, and the pilot map and the two L1 buffers (512 x 64) in the
top, 23 SRAMs in all. The five controllers are independent and can run at
once. *Nitratine-FB interface*, section Memory test, specifies the registers
and every outcome.

Register sequence
~~~~~~~~~~~~~~~~~

Run the test straight after power-up or after any ``rst_n``, before the
block sees traffic:

1. Assert ``rst_n`` with ``clk`` running, and release it.
2. Send no BICM or L1 cell, no pilot map access and no write of 1 to
   ``CTRL.RUN``. A start after any of these is refused.
3. Write 0x0001 to ``MBIST_CTRL`` of the top (0x040) and of each slice
   (0x120, 0x220, 0x320 and 0x420).
4. Poll ``MBIST_STATUS`` (0x041, 0x121, 0x221, 0x321, 0x421) until DONE
   (bit 1) is 1 in all five.
5. Read ``MBIST_FAIL`` (0x042 and 0x122 to 0x422) and ``MBIST_CYCLES``
   (0x043 and 0x123 to 0x423) where you log them.
6. Assert ``rst_n``. It clears every memory-test register. The memories are
   undefined afterwards, so load the pilot map again before you set
   ``CTRL.RUN``.

A pass is DONE = 1, FAIL = 0, REFUSED = 0 and MBIST_CYCLES = 11,268 in all
five controllers. ``reg_rst_n`` alone does not stop or clear a test.

Status
~~~~~~

=============== =========================================================
bit or field    meaning
=============== =========================================================
STATUS[0] BUSY  a test runs
STATUS[1] DONE  the test has ended; status is final until ``rst_n``
STATUS[2]       the start was refused: traffic since ``rst_n``, or a
REFUSED         second start; no test ran because of it
STATUS[3] FAIL  some compare failed
STATUS[8+m]     macro m failed: partition bank m (0 to 4); in the top,
                0 the pilot map, 1 and 2 the L1 buffers of even and odd
                words
MBIST_FAIL      the first failing compare: row [8:0], element [12:9]
                (0 to 12, as the specification numbers them), macro
                [15:13]
MBIST_CYCLES    11,268 after a complete test
=============== =========================================================

To check the fail path of a good chip, write ``MBIST_INJECT_ROW`` and
``MBIST_INJECT_BIT`` and start with ``MBIST_CTRL`` = 0x0003 (START and
INJECT). The named compare then fails, and MBIST_FAIL names it.

Time and power
~~~~~~~~~~~~~~

A test is 11,268 ``clk`` cycles from the edge that takes the start to DONE:
75.1 us at 150 MHz and 86.7 us at 130 MHz. The register port adds a few
``reg_clk`` cycles for each access around it.

During the test every SRAM makes an access in every cycle, and sign-off
measures the chip at 172.2 mW at 150 MHz (``nfb_top``; 170.0 mW for
``nfb_top_nw``), each partition at 32.646 mW, against 45.6 mW for the chip
in the data workload. Priced by counted accesses, the SRAMs make the chip
192.1 mW. The static drop stays at 0.11% a rail at the top and 0.05% in each
partition, within their shares of 1.0% and 1.5%. A test takes about 13 uJ.
At 130 MHz the power falls with the clock and the energy stays about the
same; that grade's test power was not signed off separately.

Scan and the memory test do not meet: ``scan_mode`` holds every macro's
``A_BIST_EN`` and ``A_BIST_MEN`` low, and the controllers' registers are on
the scan chains like every other register.

Metal-only changes
------------------

Release 1.6.1 is the base for fixes that change metal and via masks only.
Each level carries spare cells for them (*Nitratine-FB plan*, section Spare
cells), and the ID register's revision byte can be changed on metal
(section Revision). ``make check-spares BLOCK=... STAGE=finish`` lists every
spare by kind and location in ``build/BLOCK/spares_finish.txt``.

A fix starts from each level's final database, ``build/nfb_slice/finish.odb``,
``build/nfb_top/finish.odb`` or ``build/nfb_top_nw/finish.odb`` (the router's database, also linked as
``final.odb``), or from the same layout as ``final.def`` for OpenROAD. Both
are rebuilt from committed files by checking out the release commit, linking
an empty ``build/`` and running ``make handoff BLOCK=nfb_slice`` and then
``make handoff BLOCK=nfb_top`` or ``BLOCK=nfb_top_nw`` (``make signoff RELEASE=1`` does the same and
signs off). Build with the default ``THREADS=8``, because the layout repeats
exactly only at a fixed thread count, and the flow's stamps hold it: a level
built once at 4 threads reruns every stage at 8.

To show that a rebuilt database is the released one, compare the base-layer
digests that ``make handoff`` writes into ``build/handoff/BLOCK/BLOCK.base.txt``
with those of the release record:

==============  ====================================================================
level           ``base_sha256`` of release 1.6.1 (release-1.6.1)
==============  ====================================================================
``nfb_slice``   ``09e3e00e7896284d390929715ac2ae8ad83c4bb115669c3182b681431e872a20``
``nfb_top``     ``55c789bcde191202a7fad87c661e04625cb6d2b48e70e01118b7a838c91f20c2``
``nfb_top_nw``  ``d3eb3d2291839472027d4f1d65b48214a2308d683d5b8daa2a5a7b461b80db32``
==============  ====================================================================

The partition's digest is release 1.5's. ``nfb_top`` had
``afd5fb179a432433939bce6fe5ce0226f6c7fb3c085220b6bddc2f9ca3e91ef4`` in 1.6
and ``47b9a194f05b4f0c79e806ed2c7ad59d3ace5d512afea8c574139026ddf3a56e`` in
1.5, and ``nfb_top_nw``
``88f7945b1f0e4c3e64ba551f7f9a293bafe64282fc9e3ad7b3e3e779f949a0e6`` in 1.6.

The digest covers every GDS layer but Metal1 to TopMetal2 and their vias,
that is the wells, implants, active, poly and contacts of every cell and
macro, with each cell's placement. A metal-only fix must leave it unchanged,
so compute it again on the fixed GDS (``python3 scripts/base_layers.py GDS
--top BLOCK -o FILE``, with KLayout's Python module). A fix on the partition
changes the top's digest only if it changes the partition's base layers.

Release 1.2 was such a change on the 1.1 top (runs/eco-1.2). Its flow, the
make rules, the patch script and the splice of the new wires into the
start's DEF, stands at its commit ``d911020``: the stage checked the start's
base-layer digest, moved the pins of spares and tie twins, held every other
net as fixed shapes, routed the touched nets on Metal2 and Metal3 and
spliced them back. A change to release 1.6.1 takes that flow from there, with
the start and its digest set to 1.6.1's, and the traps that 1.2 met:

- The router reroutes a touched net whole. The clock leaf that gained the
  new flop lost its Metal4 jumper that way, and Via3 and Metal4 changed,
  until the branch routing kept old wires.
- A branch must end on a wire segment of a micron or more. A pin-access
  patch is no node for extraction, and sign-off then found the scan enable
  net only partly extracted.
- The global router cures antennas with diodes, which a metal-only change
  cannot add. The stage takes any such cell out again, and judges antennas
  on the spliced layout.
- Sign-off's ``[frozen] layers`` names the layers held unchanged, so list
  every layer that the change must not touch.
- A flop taken from a spare is clocked from a leaf with room under the
  fanout limit of 8. Since release 1.3 most registers hang on clock gates of
  eight, so a spare flop clocked from a gate's net moves that gate to nine
  loads: take a free leaf of the register tree instead.
- A spare tie cell has no connection at the start, so sign-off's netlist
  leaves it out there and counts it as added once it drives a pin. Joining
  a NAND's inputs serves where a constant would.
- Sign-off's ``record`` check needs rows for the new configuration's name.

No spare of release 1.5 is used. The partition has 46 groups (2.1% of its
cell area) and the top 49 groups (2.3%), and every logic cell lies within
150 um of a group, at most 107.4 um in the partition and 140.2 um in the top
(release-1.5).
The pocket west of the preamble's first SRAM has no rows since 1.3, and the
pilot map's SRAM at the strip's east end leaves none beyond it.
