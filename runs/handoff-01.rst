handoff-01: hand-off views of both levels, each checked
=======================================================

Both levels were built from the sources into folders of their own
(``BUILD=build/handoff_d/nfb_slice_flow`` and ``build/handoff_d/nfb_top_flow``,
4 threads), then ``make handoff`` and ``make check-handoff`` were run on each
with ``HANDOFF=build/handoff_d/BLOCK``. The top read the partition's views
from ``build/nfb_slice/``, as its flow always does. The last stage of both
levels is ``finish`` (``final.odb`` and ``final.def`` link to it), which
follows the ECO step of ``drt``.

Views
-----

Every view is written from the final layout into ``build/handoff/BLOCK/`` by
default.

================================= ==============================================================
view                              how it is made
================================= ==============================================================
``BLOCK.gds``                     the final DEF merged again with the SRAMs' and, at the top,
                                  the partitions' GDS, so that a new partition layout reaches it
``BLOCK.lef``                     the abstract LEF of the Liberty run at slow, with the die as
                                  ``OVERLAP`` shapes and every blockage cut out of the notch
``BLOCK_{slow,typ,fast}.lib``     ``flow/lib/abstract.tcl``, one corner a session, from the
                                  constraints without ``set_driving_cell``, timed with the
                                  hand-off SPEF of that corner
``BLOCK.v``, ``BLOCK.supplies.v`` written by OpenROAD from the final DEF, fillers left out;
                                  the second with ``-include_pwr_gnd``
``BLOCK_{slow,typ,fast}.spef``    extracted by OpenROAD from the final DEF with the kit's rules
``BLOCK_{func,shift}.sdc``        each mode read on the final layout and written whole
================================= ==============================================================

Parasitics
----------

Sign-off extracts in OpenROAD from the final DEF with the kit's rules
(``IHP_rcx_patterns.rules``, the file the flow's ``rcx_patterns.rules`` links
to), with the technology LEF's via resistances, once at the rules' nominal
model. Its slow and fast SPEF files are that extraction with ``C_UNIT`` 1.12
and 0.88 PF, as their headers show (``signoff help timing``, corners and
parasitics). ``flow/lib/extract.tcl`` does the same with ``adjust_rc`` on the
capacitance. The router's own extraction was not used, for two reasons seen
on the partition against sign-off's typical SPEF:

=================================== ========== ========== =====================
extraction                          total C    total R    C per net > 5 fF
=================================== ========== ========== =====================
sign-off                            143.172 pF 3.556 MOhm
OpenROAD, ``flow/lib/extract.tcl``  143.172 pF 3.556 MOhm identical
router, same rules and vias         148.422 pF 3.539 MOhm median +3.6%, max 26%
router, as the finish stage runs it 148.422 pF 0.755 MOhm median +3.6%, max 26%
=================================== ========== ========== =====================

The finish stage's SPEF has a fifth of the resistance because ``set_kit_rc``
writes the kit flow's via values (2 ohm where the technology LEF gives
20 ohm) into the database, and every stage saves them. All three hand-off
SPEF files of the partition matched sign-off's in total C and R, and the
hand-off netlists were byte for byte sign-off's ``final.v`` and ``final.pg.v``.

Checks
------

``make check-handoff BLOCK=...`` runs every check, each with its log under
``HANDOFF/checks/``, and fails on any failure, on a missing view or on a log
without its closing count.

============== =========================================================== ===============
check          against                                                     tolerance
============== =========================================================== ===============
views          every view present and not empty
lef            the final DEF: macro, size, outline as ``OVERLAP``, nothing 0.005 um
               over the notch, pin names, and every pin shape's layer and
               edges both ways
liberty_CORNER flat timing of the hand-off netlist and SPEF of the corner  setup and hold
               with the func constraints, less the port budgets, drivers   0.010 ns,
               and reset bounds: setup and hold at zero slews, clock to    clock to output
               output at the constraints' load and derated                 0.030 ns
equivalence_*  the RTL, by the equivalence checker; the supplies netlist
               first has both supplies checked on every instance and taken
               off (``scripts/handoff_strip_supplies.py``)
sdc_MODE       the plain netlist at typ: no ``source``, no variable, no
               warning or error from ``read_sdc``, and at least one clock
============== =========================================================== ===============

The Liberty's setup and hold arcs are its tables at zero clock and data
transition. A timer derates a model's delay arcs again, so the clock-to-output
arcs are compared after the constraints' derates (0.95 early, 1.05 late),
while the check arcs already hold the derated paths.

Results
-------

==================== ================= =================
check                ``nfb_slice``     ``nfb_top``
==================== ================= =================
views                pass              pass
lef                  pass, 7 of 7      pass, 7 of 7
liberty_slow         pass, 9 of 9      FAIL, 6 of 9
liberty_typ          pass, 9 of 9      FAIL, 6 of 9
liberty_fast         pass, 9 of 9      FAIL, 6 of 9
equivalence_plain    pass, 8 s         pass, 5 s
equivalence_supplies pass, 7 s         pass, 3 s
sdc_func, sdc_shift  pass, 3 of 3 each pass, 3 of 3 each
==================== ================= =================

At the partition, setup and hold agree with flat timing to 0.1 ps at every
corner (101 setup and 100 hold arcs). The clock-to-output arcs are below flat
timing by up to 26.7 ps at slow, 16.1 ps at typ and 10.9 ps at fast, worst on
``scan_out[3]``::

    check: setup values   pass  0 of 101 beyond 0.010 ns; worst cfg_wdata[14] rise (clk) Liberty -0.5162, flat -0.5162, difference +0.0000 ns
    check: output_max values  pass  0 of 144 beyond 0.030 ns; worst scan_out[3] rise (clk) Liberty 1.6854, flat 1.7122, difference -0.0267 ns

At the top, setup and hold agree to 0.1 ps on 300 arcs each, but the
clock-to-output arcs of 120 of 220 outputs are below flat timing by up to
0.598 ns at slow, worst on the IFFT outputs, which run the longest wires to
the notch edge::

    check: output_max values  FAIL  120 of 220 beyond 0.030 ns; worst ifft_iq[29] rise (clk) Liberty 3.6982, flat 4.2959, difference -0.5977 ns
    check: setup arcs         FAIL  300 in both, 2 only in the Liberty (reg_rst_n rst_n), 0 only in flat timing

The model is optimistic in both levels, and more so the longer the output
wire. The cause lies in the timing model writer and was not found. The
setup arcs of the top's two reset pins have no counterpart in flat timing,
which finds no check from those pins once their ``set_max_delay`` bounds are
left out.

Failing once
------------

Each check was run once on a bad input, with the outputs kept in
``build/handoff_d/bad/``.

==================== =========================================== ===========================================================
check                bad input                                   result
==================== =========================================== ===========================================================
lef                  ``bicm_cell[0]``'s shape moved up by 0.1 um ``pin shapes FAIL ... 1 pins differ: bicm_cell[0] Metal2``
liberty_slow         the flow's own abstract, timed with the     ``setup values FAIL 101 of 101 beyond 0.010 ns ...
                     finish stage's SPEF                         difference +0.0567 ns``, 4 of 9 failed
liberty              the flat timing session stopped, no values  ``No such file ... flat_slow.tsv``, 0 passed, 1 failed
equivalence_plain    ``_14128_`` made a NAND2 for a NOR2         ``Verdict: NOT-EQUIVALENT (exit 1)``
equivalence_supplies ``_14128_``'s ``VDD`` on another net        ``instances FAIL 19593 instances, 1 without both supplies``
sdc                  ``bicm_valid`` renamed in one command       ``port 'bicm_valid_x' not found``, ``read FAIL``
sdc                  a ``source`` line added                     ``whole FAIL ... 1 source commands``
==================== =========================================== ===========================================================

The flow's own abstract, which the top's flow and sign-off read from
``build/nfb_slice/abstract/``, is thus 57 ps optimistic in setup and 64 ps in
hold at slow against timing with sign-off's parasitics.

Run times
---------

================================= ============= ===========
step, 4 threads                   ``nfb_slice`` ``nfb_top``
================================= ============= ===========
flow from synthesis to ``finish`` 1 min 23 s    2 min 25 s
``make handoff``                  1 min 28 s    3 min 9 s
``make check-handoff``            22 s          17 s
================================= ============= ===========

Open
----

* The top's clock-to-output arcs fail their check by up to 0.6 ns, and the
  partition's pass only at the 30 ps tolerance.
* The top's reset pins carry setup arcs that flat timing does not check.
* The top's flow and sign-off still read the partition's abstract from the
  finish stage's extraction, not the hand-off Liberty.
* The top's hand-off Liberty times the partitions with that same abstract.
