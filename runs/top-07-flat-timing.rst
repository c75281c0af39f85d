top-07-flat-timing: the top timed flat with the partition's netlist
===================================================================

``make flat-timing`` was run on the partition of top-06-openroad-options and
on the top rebuilt from RTL commit 13aba4f, whose output queue now resets its
beat flags. That rebuild finished at +1.246 ns setup and +0.094 ns hold with
no router violations, against +1.180 and +0.097 in top-06.

The check links the top's final netlist with the partition's in u_slice0 to
u_slice3, reads the top's SPEF and then the partition's SPEF once for each
instance (``read_spef -path``), and times each mode at slow, typ and fast, one
session each, with propagated clocks and the SDC's 5% derates. Both levels
extract once with the kit's nominal rules, so each session scales the wire
capacitance of both files by 1.12 at slow and 0.88 at fast, as sign-off's
corners do. Every driver with loads had parasitics in every session. The
sessions run in the router, which took about 4 s each against 38 s for the
same session in OpenSTA's sta.

Slack
-----

======  ======  =========  =========  ========  ========
mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
func    slow    +0.729     0.000      +0.266    0.000
func    typ     +2.377     0.000      +0.160    0.000
func    fast    +2.952     0.000      +0.091    0.000
shift   slow    +1.243     0.000      +0.266    0.000
shift   typ     +3.839     0.000      +0.160    0.000
shift   fast    +5.234     0.000      +0.091    0.000
======  ======  =========  =========  ========  ========

The worst setup path at slow runs inside the partitions (the mapper lanes'
``level_q`` registers).

Port budgets
------------

Arrivals count from the mean clock arrival at the instance's own registers.
An input is read at the partition's port buffer just inside the pin, an output
at that buffer's output. The table gives the worst over both modes and all
corners, which is always at slow.

==========  =========  ========  ========  ========  ========
group       budget ns  u_slice0  u_slice1  u_slice2  u_slice3
==========  =========  ========  ========  ========  ========
bicm_in     6.192      1.453     0.914     2.198     1.934
bicm_ready  1.500      0.829     0.756     0.806     0.826
req_in      6.192      3.962     3.256     2.173     0.763
cell_out    1.500      1.446     0.908     1.141     1.067
cfg_in      6.192      5.437     5.392     3.363     2.084
cfg_rdata   1.500      1.251     1.108     1.147     0.781
==========  =========  ========  ========  ========  ========

::

  162 passed, 0 failed

Every arrival is within its budget, but u_slice0's cells come close:
``cell_iq[19]`` leaves its port buffer 1.446 ns after the mean, 0.054 ns inside
the 1.5 ns. Its ``sg13g2_buf_2`` drives 0.41 pF of the top's wire with no
repeater, where the partition's constraints assume 0.02 pF, and its slew
reaches 1.28 ns. Of u_slice0's 70 outputs, 68 carry more than 0.1 pF (63 of
u_slice2's). No slew or capacitance limit was broken at nominal wire
capacitance. The inputs keep at least 0.75 ns (``cfg_wdata[1]`` of u_slice0).

The check was seen to fail with the inside budget cut to 1.0 ns
(``make flat-timing BUDGET_INSIDE=1.0``): six outputs at slow in each mode went
over, ``150 passed, 12 failed``, exit 1. A session at an unknown corner left no
result and failed as well.

Observations
------------

The partitions' registers are clocked a little ahead of the top's: at slow
the mean arrival is 1.986 ns at the top's registers and 1.830, 1.807, 1.839
and 1.834 ns in u_slice0 to u_slice3 (0.811 against 0.757 to 0.775 ns at
fast).

The earliest input arrival is 0.118 ns after the mean, at u_slice3's
``req_lanes`` at fast, below the 0.3 ns that the partition's constraints
assume for hold. Flat hold still passes, so this is shown in the report and
not judged.

In a flat session the top's SDC takes its port reference from the mean
arrival over every clk register, the partitions' included, not the top's
own registers alone as in the top's flow.

A net that crosses a partition's edge is joined into one network only when
the top's SPEF is read first. Read the other way round, such nets were timed
with the wrong load and no warning: in OpenSTA a partition's output lost the
top's 150 fF of wire, and in the router's timer the same net and an input net
gained 20 to 50 fF. With the top's SPEF first, both timers agreed within
0.4 fF on these nets, and on the setup and hold slack within 1 ps.

Not checked: crosstalk, and the partitions' abstracts against this flat
result. The cell_out margin is measured at the port buffer's output, so it
leaves out the short stub from the buffer to the pin.
