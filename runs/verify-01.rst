verify-01: equivalence, unknowns after reset and scan shift
============================================================

These three checks were run on the RTL of commit 1229232 and on the final
netlists that the finish stage of each level writes (``build/BLOCK/BLOCK.v``,
sha256 beginning 9af1b0b4 for the slice and 7f5abb15 for the top). The detailed
route stage writes no netlist, so the finish netlist is the flow's last one.
No flow stage was run for this record.

Targets
-------

=======================================  ====================================================
Target                                   Check
=======================================  ====================================================
``make equivalence BLOCK=nfb_slice``     final netlist equal to the RTL, scan held off
``make equivalence BLOCK=nfb_top``       the same for the top, partitions compared at pins
``make xcheck``                          control outputs of the top's RTL 0 or 1 after reset
``make scan-shift BLOCK=nfb_slice``      every chain of the partition's final netlist
``make scan-shift BLOCK=nfb_top``        every chain of the top, partition netlists linked
=======================================  ====================================================

Each target prints its steps, ends with a line ``N passed, N failed`` and exits
non-zero on any failure. A missing file, a crash, a time-out or an undecided
answer counts as a failure. Logs are in ``build/verify/``.

Results
-------

=====================  =================================================  ========
Check                  Result                                             Verdict
=====================  =================================================  ========
equivalence, slice     proved in 3 s, 68 outputs and 780 pins of the 5    pass
                       SRAMs compared, 35,014 fill cells dropped
equivalence, top       proved in 2 s, 89 outputs and 1,068 pins of the    pass
                       4 partitions and 3 SRAMs compared
scan shift, slice      4 chains of 802 flops                              pass
scan shift, top        16 partition chains of 802, chains 16 to 18 of     pass
                       757, chain 19 of 758, chain 20 (reg_clk) of 81
unknowns after reset   23 of 25 control outputs always known, 2 unknown   fail
=====================  =================================================  ========

The equivalence checks hold ``scan_en`` and ``scan_mode`` at 0, and take
``scan_out`` off both the reference and a copy of the netlist. Registers are
compared freely rather than paired by name, since the RTL's memories are
words and the netlist's are bits; pairing them gave no answer. The top runs
with the control rule off because of its two clocks, so glitches and crossings
there are left to sign-off's crossing check.

In the scan shift, every chain took a walking one after a flush of zeros, which
came out after exactly the chain's length, and then 300 pseudo-random bits more
than the longest chain, which came out unchanged. The simulator ran the kit's
cell models without timing. ``clk`` and ``reg_clk`` were pulsed together, as
the shift mode's constraints time them, so a chain that mixed the two clocks
would not be noticed.

Unknown control outputs
-----------------------

``ifft_first`` and ``ifft_preamble`` stay unknown from the release of
``rst_n`` until the first beat, 35,843 cycles in this run, while
``ifft_valid`` is 0::

   xcheck: ifft_first is x at cycle 1
   FAIL ifft_first unknown in 35843 of 36446 cycles
   FAIL ifft_preamble unknown in 35843 of 36446 cycles
   23 passed, 2 failed

The cause is in ``rtl/top/nfb_out_queue.sv``: the output register
``{ifft_first, ifft_preamble, ifft_iq}`` has no reset and is loaded only by
a beat. Giving the two flags an asynchronous reset to 0, with ``ifft_iq`` left
as it is, passed the check (25 passed, 0 failed) on a copy of that file in
``build/verify/xcheck/patch``. The RTL itself was not changed.

Failures on bad inputs
----------------------

Each check was seen to fail once:

==============================================  =======================================
Bad input                                       Outcome
==============================================  =======================================
slice netlist with one ``nand2`` made a         not equivalent after 40 s (528 points
``nor2`` (``scripts/bad_netlist.py --swap``)     differ), ``0 passed, 1 failed``
the same netlist with a 5 s wall budget         no answer, ``0 passed, 1 failed``
slice netlist with one flop taken out of        chain 1 came out after 801 edges, 178 of
chain 1 (``--bypass``)                          301 random bits wrong, ``3 passed, 1 failed``
a netlist path that does not exist              simulator could not read it,
                                                ``0 passed, 1 failed``
``make xcheck XCHECK_ARGS=+skip_reset``         24 outputs unknown, ``1 passed, 24 failed``
==============================================  =======================================

Not checked
-----------

The chains were shifted only, with no capture cycle and no check of the clock
that each chain is on. The unknowns check starts at the release of the resets,
so the outputs during reset are not judged. It was run with one seed.
