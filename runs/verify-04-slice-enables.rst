verify-04: register enables of nfb_slice, its own logic on its proved units
===========================================================================

Release 1.3 also changed the logic of ``nfb_slice`` itself. It added
``settle``, which is set in reset and clears on the first edge after it, and
it loads each lane of ``cell_iq`` only with ``sample_valid``, ``cell_valid``
or ``settle``, because the mapper gives zeros outside its valids. Verify-03
proved every changed unit against release 1.2's RTL (``d911020``) but left
the partition's own top open: the whole partition gave no answer, and the
induction of the open-tool miter failed on ``cell_iq``. This run proves that
top by composition. The proved units are boxed or shared, so the equivalence
checker compares only the partition's own registers and glue.

Method
------

``make enable-equivalence-slice`` runs three stages, all in the equivalence
checker's reset mode. As in verify-03, the golden is read by the synthesis
front end and the candidate is lowered to Yosys's gate cells:

1. The seven changed units inside the partition, by the unit check of
   verify-03.
2. Three reader steps and a shell step. A reader step compares a current
   unit with itself, with one input masked in the candidate
   (``tests/enable/*_masked.sv``). The shell step compares the current slice
   memory with the shell that the partition step uses, its box filled by the
   units as the slice memory wires them
   (``tests/enable/nfb_slice_mem_box_units.sv``).
3. The partition step. The golden is 1.2's ``nfb_slice.sv`` with 1.2's
   intake, and the candidate is the current ``nfb_slice.sv`` with the current
   intake. Both carry the same reset synchronizer, packetizer and mapper, the
   current mapper lanes and the current lane queue. The time interleaver's
   writer, the read stream, the frequency interleaver and the bank controller
   form one box inside a shell (``tests/enable/nfb_slice_mem_boxed.sv``),
   and the register block is a second box. The checker shares a box's
   outputs between the two designs and compares its input pins.

======================  ==========================================================
reader step             shown by a pass
======================  ==========================================================
``ti_write_cell``       the writer ignores ``in_cell`` while ``in_valid`` is low
``ti_read_capture``     the read stream ignores each bank's ``capture`` except two
                        edges after its own read request of that bank
``lane_queue_capture``  the lane queue ignores each bank's ``capture`` except two
                        edges after its own prefetch of that bank
======================  ==========================================================

The lane queue and the mapper lanes stay as logic on both sides, for two
reasons. The new ``cell_iq`` enables are correct only because a lane's sample
is zero outside its valids, which a box would not show. A box's outputs are
also free in reset, and a first run with the lane queue inside the box failed
at ``cell_iq[10]``: the box raised ``lane_valid`` in reset, which the real lane
queue never does, and the mapper lanes took the levels.

What the composition assumes
----------------------------

The partition step is sound for 1.2's partition as a whole under the
following facts. The target proves facts 1 to 4, fact 5 rests on two
one-off checks, and 6 and 7 are assumptions.

1. The fi_write, lane queue, mapper lane, register block, read stream and
   writer units equal their 1.2 versions at every output and every cycle
   after a reset of one tick, or three for the mapper lane. Each can
   therefore stand in for its 1.2 version. The partition holds the core
   reset low for the four ticks given at ``rst_n`` and two synchronizer edges
   more. The bank map needs no proof of its own here, because it sits inside
   the writer, the read stream and fi_write, which are proved whole.
2. The bank controller's ``capture`` equals 1.2's only in the second cycle
   after a prefetch or read of that bank. Once fact 1 has put in the current
   readers, the reader steps show that both look only inside that window, so
   the current controller can replace 1.2's as well. After these swaps 1.2's
   slice memory acts as the current one at its ports.
3. The shell equals the current slice memory, mask and wiring included, by
   the shell step. Its box takes ``in_valid ? in_cell : 0``, which
   ``ti_write_cell`` also shows to be safe. The packetizer drives ``in_cell``
   while its valid is low, and verify-03's boxed run failed on that pin.
4. The intake needs no qualification. Both of its versions are compared as
   logic.
5. The two boxes act alike in both designs from the first frame on. The
   checker compares box inputs from the first frame of the reset: a scratch
   copy whose ``config_write`` was set in reset failed at ``u_regs.write`` in
   frame 0. A one-off listing of the registers behind each box output (Yosys,
   not kept as a target) found only registers with an asynchronous reset,
   and ``prefetch_grant`` depends on box inputs alone, so the box outputs also
   agree in reset. After the reset they agree by fact 1.
6. The run starts from a reset of four ticks at ``rst_n``. After that
   ``rst_n`` is free, so later resets of any length are covered. Scan is off
   (``scan_en`` and ``scan_mode`` held at 0).
7. Races are settled: no clear or preset sees the clock edge at which it
   ends.
   The core reset is released by the synchronizer's flop, so this holds when
   the core reset's recovery and removal checks pass, which sign-off times.
   At the synchronizer, a release of ``rst_n`` at an edge acts as a release
   just after it, which the free ``rst_n`` covers.

Results
-------

Times are from one run of the target with 3 threads, while other jobs kept
the machine's load between 5 and 17. With 3 threads the checker used about
3.8 cores on the partition step, and with 4 threads in an earlier run about
4.4.

======================  =========================================  ======  ======
step                    compared                                   result  time
======================  =========================================  ======  ======
seven units             as in verify-03                            proved  282 s
``ti_write_cell``       137 output bits, 426 registers a side      proved  28 s
``ti_read_capture``     68 output bits                             proved  68 s
``lane_queue_capture``  56 output bits                             proved  84 s
``slice_mem_shell``     69 output bits and 780 SRAM pins, 2,232    proved  140 s
                        and 2,136 registers
``nfb_slice``           72 output bits and 167 box input bits,     proved  233 s
                        1,324 and 1,325 registers, 4 reset ticks
======================  =========================================  ======  ======

The whole target took 13 min 55 s (10 min 6 s with 4 threads before the shell
step was added), so it is not in the CI list. The checker's verdict on the
partition step names as its assumptions the function-mode constants, the reset
of four ticks, the settled races, and the two boxes compared at their pins, as
listed under the previous heading. Its lines are excerpted with the others in
``tools/logs/enable_slice.txt``.

So ``nfb_slice`` equals release 1.2's RTL at its ports, every output at every
cycle after the reset, given facts 1 to 5 and the assumptions 6 and 7.

With races left open the same job found a difference at ``cell_iq[0]`` (18 s).
Its waves mark a race from a reset pulse in mid-run and show no difference in
the resolution drawn. 1.2 against itself passed with races left open, and so
did a scratch copy of the current RTL whose ``settle`` lasts two edges (143
s). The current top therefore relies on ``settle`` and the mapper lanes' set
flops (``level_live``, ``rounded_load``) leaving reset at the same edge. The
case itself was not drawn, so the following is inferred from the RTL. After a
core reset of one edge a lane's rounding flops can still hold a product from
before the reset. If ``settle`` alone saw the release edge, the lane would
keep that value in ``cell_iq`` while ``cell_valid`` is low, where 1.2 shows
zero. The same job with ``scan_mode`` left free found a difference at
``cell_iq[10]`` (87 s, 1 thread), where toggling ``scan_mode`` bypasses the
synchronizer and gives the core a reset of one edge. In function mode the
synchronizer holds the core reset for at least two edges, and the second one
clears the rounding flops.

Verify-03's induction, traced
-----------------------------

The open-tool miter of verify-03 (``scripts/enable_bmc.sh``, whole partition,
``nfb_slice_regs`` and the SRAMs as ports, depth 8) was rerun. Its induction
step failed at ``same_cell_iq`` again (30 s), from a state in which the
current lane 1 holds ``level_i = 0x40`` while ``level_live`` is low. That state
is unreachable. The reset sets ``level_live``, and a lane whose ``level_live``
is low last loaded zeros, so both levels are zero whenever ``level_live`` is
low. A lane that is not live holds its levels, so the state lasts while the
lane is idle, and no depth of induction excludes it. A core reset then
rounds the stale level into ``cell_iq``.

Five lane facts were then asserted in the miter by hand, rather than assumed,
so that a pass would have proved them too: levels zero when not live, rounding
zero when not loading, both versions' levels and rounding equal, and their
scales equal where a level is nonzero. With ``scan_mode`` and ``scan_en`` held
at 0, the base case passed to depth 8, and the induction step failed next on
the banks' SRAM pins (17 assertions, 65 s), from states of the slice memory
that would need invariants of their own. The lane alone with the same facts
gave no answer in 600 s. This route was not pursued further.

Seen to fail
------------

``make enable-equivalence-slice-fault`` runs the partition step on a copy of
the RTL whose ``cell_iq`` lane loads without the ``cell_valid`` term, so a
lane keeps its last sample after the valids end. The check failed as it
should, with a difference at ``cell_iq[10]`` (18 s).

A read stream mask set one edge early failed at ``cell_data[0]`` (10 s), so a
reader step does fail when its mask hides a word that the unit reads. A shell
whose lane queue had ``write_start`` and ``write_done`` swapped got no answer
in 300 s, so the shell step did not pass it either.

What stays open
---------------

- The proof holds in function mode only and takes races as settled.
- The readers of the top's qualified units (merge, preamble builder,
  scheduler) are outside the partition and stay unchecked. The
  composition of ``nfb_top`` was not attempted.
- The golden is 1.2's RTL as synthesis reads it and the candidate is the
  current RTL as Yosys reads it, as in verify-03.
- Induction on the open-tool miter stays undecided, as traced above.
- ``make enable-equivalence`` with 3 threads left ``nfb_preamble`` without an
  answer in 600 s, and again in 1,200 s, while with 4 threads it was proved
  in 68 s on the same lowered candidate. That target's outcome
  therefore depends on ``VERIFY_THREADS``. This run does not rest on that
  unit.

Logs of the checker are excerpted in ``tools/logs/enable_slice.txt``.
Work folders are in ``build/verify/enable-slice/``.
