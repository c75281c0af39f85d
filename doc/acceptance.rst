Nitratine-FB acceptance records
===============================

These are the records that the requirements ask for at completion: the GDS
of every level with a picture of each, flat timing across the levels in
every mode and corner, each partition port group's budget beside its flat
arrival in all four instances, and the partition's port budgets and pins as
delivered at RTL freeze. Every figure here comes from the run named
release-1.6.1 (``runs/release-1.6.1.rst``), a ``make signoff RELEASE=1`` from
a clean clone of commit ``5e4d3bf``, which builds the partition and both
tops, ``nfb_top`` and ``nfb_top_nw``. ``make acceptance`` was run in that
clone's ``build/``; ``doc/acceptance/flat_timing.txt`` is ``nfb_top``'s and
``flat_timing_nfb_top_nw.txt`` the derivative's.

The files in ``doc/acceptance/`` are written by ``make acceptance`` from that
run's ``build/`` and say so in their first lines; the tables in them come
from the project's scripts named there. Rebuild them with ``make signoff``
and then ``make acceptance``.

GDS and views
-------------

``make handoff BLOCK=nfb_slice``, ``BLOCK=nfb_top`` and ``BLOCK=nfb_top_nw``
write each level's views into ``build/handoff/BLOCK/``: the GDS merged with the
SRAMs' and, for the top, the partitions' layouts, the LEF, Liberty and SPEF
at slow, typ and fast, the netlist with and without supply connections, and
the SDC of each mode. The integration notes (*Nitratine-FB partition
integration*, section Views) list each view with what it is checked against.
In release-1.6 every level passed all nine of those checks, and the
digests of the GDS's base layers are among the views.
``doc/acceptance/handoff_sha256.txt`` gives the SHA-256 of every view of
that run, so that a copy can be matched to it.

.. list-table::
   :widths: 40 60

   * - .. image:: images/nfb_slice.png
          :width: 100%
     - .. image:: images/nfb_top.png
          :width: 100%
   * - ``nfb_slice``, 1,300 x 875.1 um: three SRAMs on the north edge and two
       at the ends of the south edge, the logic band between them, the
       signal pins on the south edge between the two south SRAMs, the
       TopMetal1 supply straps across the whole block
     - ``nfb_top``, the L in its 3,980 x 2,162.04 um bounding box, drawn
       without its supply wires: the strip with its three SRAMs along the
       south edge, the pilot map's at the east end, ``u_slice1`` to
       ``u_slice3`` above it, ``u_slice0`` in the upper arm, and the IFFT
       neighbour's notch to the north-east

Flat timing
-----------

``make flat-timing`` times the top flat with the partition's final netlist
in all four instances, from sign-off's own extracted parasitics of each
level and corner (the partition's read once per instance with ``-path``), at
slow, typ and fast in func and shift mode, with the cells that sign-off
reads. ``doc/acceptance/flat_timing.txt`` holds its summary: the slack of
every mode and corner, the worst slack inside each instance and through its
pins, and the budget table below.

Port budgets in all four instances
----------------------------------

The same run compares the latest and the earliest arrival of every
partition port group, at every pin of every instance, with the group's
budget, counted from that instance's mean clock arrival at its registers.
At 150 MHz an input must arrive no later than 5.167 ns (20 ns for scan
inputs in shift) and no earlier than 0.3 ns. An output must leave the
partition within 1.5 ns of the cycle (20 ns in shift) and no earlier than
0 ns. The table in ``doc/acceptance/flat_timing.txt`` gives, per group, mode
and corner, both limits and the latest/earliest arrival in ``u_slice0`` to
``u_slice3``, and ends with the reset margins and the earliest arrival of
each group over everything.

Both tops meet all 402 comparisons. The table below gives, for each top and
instance, the worst margin of each port group over both modes and the three
corners: the late margin is the limit less the latest arrival, the early
margin the earliest arrival less its limit, inputs and outputs of the group
taken together. The reset's margin is the setup slack from ``rst_n`` through
the partition's pin against the top's bound, one ``clk`` period in func and
10 ns in shift; the reset has no hold check.

.. include:: acceptance/budget_margins.rst

Partition pins and budgets at RTL freeze
----------------------------------------

The partition's RTL was frozen at commit ``13aba4f``.
``doc/acceptance/nfb_slice_pins.txt`` gives each port or bus of the
partition as the hand-off LEF draws it (edge, layers, span along the edge)
with its budget in each mode as the constraints state it.

Changes since the freeze, from ``git log 13aba4f..`` on the files that set
them:

- Ports: none. Verify-02 declared two registers of the interleaver write
  as packed vectors, so that sign-off's RTL reader names their bits as
  synthesis does. Release 1.3 gave registers inside the partition enables
  for power (runs/power-04), which changed ``rtl/slice/nfb_slice.sv`` and
  nine other files inside it, and no port and no function at the ports
  (``make port-compare``).
- Budgets: none. ``constraints/nfb_slice_shift.sdc`` and
  ``constraints/nfb_slice_ports.sdc`` are unchanged since ``13aba4f``, and
  ``constraints/nfb_slice.sdc`` gained only the branch that synthesis alone
  reads in release 1.3; the pin table of 1.3 equals that of 1.2. Sign-off's ``[[timing.port]]`` entries in
  ``signoff/nfb_slice.toml`` state the same figures. The early input budget
  of 0.3 ns stayed, and the top was changed to meet it (top-09-early-budgets).
- Pins: none. The partition's floorplan script, ``flow/nfb_slice/floorplan.tcl``,
  which places the pins, is unchanged since ``13aba4f``. Release 1.4 took
  28.9 um off the partition's height (``die_height`` in
  ``flow/nfb_slice/setup.tcl``), and every pin of its LEF has the layer and
  rectangle of release 1.3 (area-02, review row AR-5).

What these records do not show
------------------------------

- The pictures are drawn from the final DEF by OpenROAD's viewer, not from
  the merged GDS, so they show the SRAMs and the partitions as their LEF
  boxes.
- The stricter antenna deck across the partitions' edges is not part of
  ``make signoff``; it ran by hand on the layouts of release-1.0
  (antenna-02-release), release-1.1, release-1.2, release-1.3 and the
  layout of release 1.4 (antenna-03), with no violation on any.
