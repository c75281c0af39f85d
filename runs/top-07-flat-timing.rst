top-07-flat-timing: the top timed flat with the partition's netlist
===================================================================

``make flat-timing`` was run on the layouts of top-06-openroad-options. It
links the top's final netlist with the partition's in u_slice0 to u_slice3,
reads the top's SPEF and then the partition's SPEF once for each instance
(``read_spef -path``), and times each mode at slow, typ and fast, one session
each, with propagated clocks and the SDC's 5% derates. Both levels extract
once with the kit's nominal rules, so each session scales the wire
capacitance of both SPEF files by 1.12 at slow and 0.88 at fast, as sign-off's
corners do. Every driver with loads had parasitics in every session. The
sessions run in the router, which took about 4 s each against 38 s for the
same session in OpenSTA's sta.

Slack
-----

======  ======  =========  =========  ========  ========
mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
func    slow    +0.729     0.000      +0.317    0.000
func    typ     +2.336     0.000      +0.169    0.000
func    fast    +2.920     0.000      +0.078    0.000
shift   slow    +1.197     0.000      +0.317    0.000
shift   typ     +3.865     0.000      +0.169    0.000
shift   fast    +5.315     0.000      +0.078    0.000
======  ======  =========  =========  ========  ========

The worst setup path at slow runs inside the partitions (the mapper lanes'
``level_q`` registers), and the worst hold path at fast is ``scan_in[13]`` into
u_slice3's intake.

Port budgets
------------

Arrivals count from the mean clock arrival at the instance's own registers.
An input is read at the partition's port buffer just inside the pin, an output
at that buffer's output. The table gives the worst over both modes and all
corners, always at slow.

==========  =========  ========  ========  ========  ========
group       budget ns  u_slice0  u_slice1  u_slice2  u_slice3
==========  =========  ========  ========  ========  ========
bicm_in     6.192      1.442     0.914     2.003     1.975
bicm_ready  1.500      0.830     0.756     0.828     0.827
req_in      6.192      4.593     3.018     1.792     0.688
cell_out    1.500      1.272     0.885     1.245     1.097
cfg_in      6.192      5.154     5.120     3.786     1.355
cfg_rdata   1.500      1.175     1.365     1.161     0.899
==========  =========  ========  ========  ========  ========

::

  162 passed, 0 failed

The outputs leave the least room: ``cfg_rdata[13]`` of u_slice1 arrives
1.365 ns after the mean, 0.135 ns inside its 1.5 ns, and ``cell_iq[14]`` of
u_slice0 1.272 ns. The inputs keep at least 1.04 ns (``cfg_addr[3]`` of
u_slice0).

The check was seen to fail with the inside budget cut to 1.0 ns
(``make flat-timing BUDGET_INSIDE=1.0``): six outputs at slow in each mode went
over, ``150 passed, 12 failed``, exit 1. A session at an unknown corner left no
result and failed as well.

Observations
------------

The partitions' registers are clocked a little ahead of the top's: at slow
the mean arrival is 2.028 ns at the top's registers and 1.861, 1.866, 1.947
and 1.929 ns in u_slice0 to u_slice3 (0.828 against 0.779 to 0.799 ns at
fast).

The earliest input arrival is 0.102 ns after the mean, at u_slice3's
``req_lanes`` at fast, below the 0.3 ns that the partition's constraints
assume for hold. Flat hold still passes there, so this is shown in the report
and not judged.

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
result.
