verify-03: register enables against release 1.2's RTL, unit by unit
===================================================================

Release 1.3 gave the registers of 16 RTL modules enables, so that synthesis
can gate their clocks (power-04). Their function at the ports must stay that
of release 1.2 (``d911020``). Power-04 compared 1.2's RTL with a 1.3 netlist
as a whole, and that comparison ended without an answer. This run compares
each changed module's 1.2 RTL with its current RTL, both from a reset, with
the same inputs to both.

Method
------

The equivalence checker, in its reset mode, takes 1.2's RTL as the reference
and the current RTL as the candidate. Registers are compared freely, not
paired by name, and registers without a reset start at any value,
independently in each version. The checker does not accept RTL as a
candidate. The current RTL is therefore lowered to Yosys's gate cells,
without optimization (``scripts/lower_rtl.tcl``). Undriven bits become 0 there,
because the checker refuses an x on a gate. The SRAM macros and the library
clock gates are cells in both versions. The macros are compared at their pins.

Where an output carries data only while a valid is high, a wrapper in
``tests/enable/`` shows that output as 0 while the valid is low. The
valid itself is compared at every cycle. The wrappers are the same for both
versions, so this compares the data only where the valid is high in both.
``make enable-equivalence`` runs every unit and prints a table.
``make enable-equivalence-fault`` runs the bank map from a copy of the RTL
with a deliberate fault, and it passes only if the check fails.

Qualified outputs
-----------------

=================  ===============================  ==============================================
unit               data compared only with          reason in the RTL
=================  ===============================  ==============================================
``nfb_bank_map``   ``out_bank``, ``out_row``,       The interleavers take them only with
                   ``out_tag`` with ``out_valid``   ``out_valid``, and the stages now hold between
                                                    words.
``nfb_bank_ctrl``  each bank's ``capture``, two     The lane queue and the read stream take
                   cycles after a prefetch or read  ``capture`` only with ``arrive_valid``, two
                   of that bank                     edges after the read. The port has no valid,
                                                    so the wrapper derives it from the requests.
``nfb_intake``     ``head_cell`` with               ``head_cell`` reads unreset FIFO storage when
                   ``head_valid``                   the FIFO is empty.
``nfb_merge``      ``out_first``, ``out_preamble``  The output queue pushes only with
                   and ``out_iq`` with              ``in_valid``, and the final stage now holds
                   ``out_valid``                    between beats.
``nfb_preamble``   each lane of ``l1_iq``, six      The merge reads ``l1_iq`` at its final stage,
                   cycles after ``take`` of that    six cycles after the scheduler's beat, which
                   lane                             comes with the take.
``nfb_scheduler``  ``lane_owner``, ``lane_sign``    The merge loads them only with
                   with ``beat_valid``              ``beat_valid``, and they now load only with an
                                                    issue.
=================  ===============================  ==============================================

Every other output of these units, and every output of the other units, is
compared at every cycle. ``nfb_intake`` gained the port ``settle``. Its
wrapper drives it as ``nfb_slice`` does (set in reset and cleared on the first
edge), and the 1.2 wrapper (``nfb_intake_qualified_1.2.sv``) has no such
port.

Results
-------

Each unit is proved equal from the reset, with the reset held for the ticks
given. The mapper lane's rounding flops have no reset and follow its levels
two edges later. That unit and the preamble builder, which contains it,
therefore need three ticks, and 1.2 needs them as well. The merge and the
preamble builder load their unreset stages in reset, which the checker's
glitch rule reads as a reset pulse on data. That rule is off for those two
units, and for the register port, which has two clocks. Times are from one
run of the target, sequential, with 4 threads, while other checks shared the
machine.

===================  =================  ===========  ======  ======
unit                 method             reset ticks  result  time
===================  =================  ===========  ======  ======
``nfb_bank_ctrl``    qualified          1            proved  1 s
``nfb_bank_map``     qualified          1            proved  7 s
``nfb_fi_write``     every cycle        1            proved  31 s
``nfb_intake``       qualified          1            proved  2 s
``nfb_lane_queue``   every cycle        1            proved  31 s
``nfb_mapper_lane``  every cycle        3            proved  54 s
``nfb_slice_regs``   every cycle        1            proved  4 s
``nfb_ti_read``      every cycle        1            proved  33 s
``nfb_ti_write``     every cycle        1            proved  80 s
``nfb_merge``        qualified          1            proved  7 s
``nfb_pilot_map``    every cycle        1            proved  0 s
``nfb_preamble``     qualified          3            proved  59 s
``nfb_reg_port``     every cycle, two   at once      proved  1 s
                     clocks
``nfb_scheduler``    qualified          1            proved  4 s
``nfb_top_regs``     every cycle        1            proved  1 s
``nfb_slice``        see below          4            open
===================  =================  ===========  ======  ======

The whole target took 5 min 15 s, so it is not in the CI list.

``nfb_slice`` changed too (``settle`` and the lane enables of ``cell_iq``).
Its ports are unchanged, so it is its own unit. The checker gave no answer
within 1,200 s on the whole partition (exit 2), and none within 900 s on
``nfb_slice_mem`` or on the top with the partitions boxed. The partition with
``nfb_slice_mem`` and ``nfb_slice_regs`` boxed failed at a box pin: the
packetizer's ``out_cell`` goes to ``nfb_slice_mem`` while its valid is low,
and box pins cannot be qualified.

The partition was then checked with the open tools. Yosys flattens both
versions, the SRAMs and ``nfb_slice_regs`` become ports whose outputs both
versions share, and ``scripts/enable_harness.py`` writes a miter that
compares all 103 outputs, box inputs included, after four reset ticks.
``scripts/enable_bmc.sh`` runs it in sby with yices:

===========================  ========================================  ====================
run                          extent                                    result
===========================  ========================================  ====================
``nfb_slice``, bmc           bounded to 12 cycles from reset           no difference, 7 s
``nfb_slice``, bmc           depth 24 asked, steps 0 to 21 clean when  undecided, stopped
                             stopped                                   at 600 s
``nfb_slice``, prove         k-induction, depth 8                      undecided: the
                                                                       induction step fails
                                                                       on ``cell_iq``, from
                                                                       a state not known to
                                                                       be reachable
``nfb_bank_map``, bmc        bounded to 8 cycles, qualified            no difference, 8 s
``nfb_bank_map``, prove      k-induction, depth 8                      proved by induction,
                                                                       7 s
===========================  ========================================  ====================

So ``nfb_slice`` stays open. A bounded check of the whole partition is weak
evidence here: with the bank map fault below inside the partition, the check
bounded to 20 cycles found no difference (112 s). Why the fault needs more
cycles to reach the ports was not traced.

Seen to fail
------------

In a copy of the RTL, the bank map's row register loads only
``if (!out_valid)``, so it misses the second of two words in a row. The
equivalence checker found the difference (exit 1, waves written)::

  Found difference for PO: out_row[0] (index 0)

The open-tool miter of the same copy failed at step 5::

  Assert failed in harness: same_out_row

Before the wrappers, the checker also found differences, as expected, on
``out_bank``, ``capture``, ``out_iq``, ``l1_iq`` and ``lane_owner`` of the
units above. A copy of the register port whose read data gate no longer
opens as the acknowledge falls also failed (``reg_rdata[0]``). That run
shows that the gated clocks are followed.

What stays open
---------------

- ``nfb_slice`` as a whole, including its own ``cell_iq`` enables, is only
  bounded to 22 cycles from reset (steps 0 to 21). The induction attempt is undecided.
- The qualifications rest on the readers named above. The checks prove each
  unit under them, and no check here covers the readers at partition or top
  level. The port comparison of power-04 covers them only in the bench's runs.
- The candidate is the current RTL as Yosys reads it, and the reference is 1.2's
  RTL as synthesis reads it. A reading that both front ends get wrong in the
  same way would not show.
- Glitches are not checked for the merge, the preamble builder and the
  register port. Crossings are left to sign-off.

Logs of the checker are excerpted in ``tools/logs/enable_equivalence.txt``.
Work folders are in ``build/verify/enable-equivalence/``.
