verify-02: the half-select registers of the interleaver write
===============================================================

Sign-off's comparison of the final netlist with the RTL (check ``rtl``) found
other next states for ten registers of ``u_slice_mem.u_fi_write``:
``fifo_half[0]`` to ``fifo_half[7]`` and both bits of ``slot_half``. With them
differed all 160 byte-mask inputs ``A_BM`` of the five 64-bit banks, which the
half selects. Until this run they were listed under ``[[retimed]]`` in the
partition's sign-off configuration, with the reason that the registers used by
synthesis in their place were not known.

Cause
-----

Synthesis did not move, merge or retime them. Its register report
(``build/nfb_slice/synth/registers.tsv``) lists all ten as kept under their
own names, and the D input of ``fifo_half[0]`` in the synthesized netlist is
the plain write of the RTL::

  fifo_half[0] <= (out_valid & fifo_write == 0) ? u_map.out_tag[0] : fifo_half[0]

The two arrays were declared as one-bit unpacked arrays
(``logic fifo_half [DEPTH]``, ``logic slot_half [SLOTS]``). The RTL reader
that sign-off uses turns such an array into one vector and gives element ``e``
the bit ``DEPTH-1-e``: in its model the flip-flop of element 0 drives
``fifo_half[7]``. Synthesis names the same flip-flop ``fifo_half[0]``. The
register-by-register comparison pairs flip-flops by name, so it compared each
element with its mirror and found them different. The same pattern in
``nfb_ti_read`` (``fifo_half``) and ``nfb_lane_queue`` (``slot_half``) is not
flagged, and why the comparison pairs those correctly was not found.

The RTL holds no two registers with the same next state here, and nothing was
retimed, so the entry described no real exception.

Fix
---

Both arrays are now declared as packed vectors (``logic [DEPTH-1:0]
fifo_half``, ``logic [SLOTS-1:0] slot_half``). Every use indexes one bit, so
the logic is unchanged, and the reader then names bit ``e`` as element ``e``.
The ``[[retimed]]`` entry is removed. This is the only change to the RTL since
it was frozen at 13aba4f, and both levels are signed off again on it.

Results
-------

Both runs compare the same final netlist (built from the frozen RTL) with a
copy of the partition's configuration that has no ``[[retimed]]`` entry, each
by ``signoff run ... --only rtl`` in a folder of its own.

===========================  ==============================  ==============================
figure                       unpacked arrays (frozen RTL)    packed vectors
===========================  ==============================  ==============================
``rtl`` verdict              FAIL, 4 of 6 items              PASS, 7 of 7 items
registers that differ        9 names (10 flip-flops)         0
macro inputs that differ     160 of 780                      0
points on random cycles      not reached                     44 of 10,484 (mapper rounding)
===========================  ==============================  ==============================

Report lines of the first run::

  FAIL  rtl          4 of 6 items passed, 162 s
        fail registers: 9 of 3211 registers' next states differ from the RTL: u_slice_mem.u_fi_write.fifo_half[0], ...
        fail macros: 160 of 780 macro inputs differ from the RTL: u_slice_mem.u_banks.bank[4].u_sram.u_macro/A_BM[0], ...

and of the second::

  PASS  rtl          7 of 7 items passed, 252 s
        note: not a full proof: 44 of 10484 compare points rest on 20000 random cycles (u_mapper.g_lane[0].u_lane.rounded_i[10], ...)

The 44 points on random cycles are the mapper's rounding registers, whose
multiplier the proof does not finish. They were on random cycles before this
change too.
