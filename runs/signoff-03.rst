signoff-03: both levels signed off on the frozen RTL
====================================================

Both levels were rebuilt from commit 3ff1988 (RTL frozen at 13aba4f, the GDS
merge that checks each macro's orientation and origin, the top's partition
repeaters of top-08-partition-repeaters) and signed off one after the other
with ``--record``. Verdict lines: ``runs/excerpts/signoff-slice-03.txt`` and
``runs/excerpts/signoff-top-03.txt``.

=======================  ===================  ===================
figure                   nfb_slice            nfb_top
=======================  ===================  ===================
verdict                  OPEN, 27 passed      OPEN, 29 passed
open                     mutants (25 of 30)   levels
setup slack              +0.499 ns            +1.096 ns
hold slack               +0.138 ns            +0.100 ns
power on the workload    22.2 mW              109.5 mW
static drop              0.052%               0.092%
DRC, LVS                 clean                clean
=======================  ===================  ===================

The partition's own testbench (``tb/nfb_slice_tb.sv``, three runs) now counts
for its coverage and mutants. It catches the short-symbol counter's bit 13
with 8,301 short symbols, which took the general draw from 24 to 25 of 30;
26 are needed. Its reset-release run drives ``req_first`` and a
configuration read through the second clock edge after ``rst_n`` rises, but
it does not catch the lost reset of the ``req_first`` port register. Read from
the RTL, the extra symbol start meets two empty lane-queue slots that are
built alike. That it changes no output was not proved.

This is the third attempt on the draw after the top-level bench and its
register and counter checks (signoff-slice-02). The remaining five survivors
and their reasons stand in ``signoff/pending``. The top's only open check is
the level check, which needs the partition's run to pass.

The project's checks in CI (``make test``) passed 18 of 18 on a fresh clone
of commit aa34eed, with an empty home folder.
