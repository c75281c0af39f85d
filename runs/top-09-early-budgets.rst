top-09-early-budgets: delay at the partition inputs that arrive early
======================================================================

The partition is signed off with every input arriving at least 0.3 ns after
the mean clock arrival at its registers (``set_input_delay -min``), and every
output at least 0 ns after it (``set_output_delay -min 0.0``). The flat check
compared only the latest arrivals with their budgets. It now compares the
earliest arrival of every port group with its minimum as well, per mode,
corner and instance, counted from the instance's mean clock arrival as
before, and writes the table to ``build/flat/flat_budgets.txt``.

Cause
-----

On the signed-off layout the check failed at 28 of 402 items
(flat-01-signoff-parasitics). The earliest input came 0.101 ns after the mean
(``scan_in[1]`` of ``u_slice3`` at fast), and ``bicm_in``, ``req_in``,
``cfg_in`` and ``scan_in`` were all short in some instance::

  FAIL func_fast: u_slice3/scan_in[1] arrives 0.101 ns after the mean clock, under its 0.300 ns
  FAIL func_fast: u_slice3/req_first arrives 0.159 ns after the mean clock, under its 0.300 ns
  FAIL func_fast: u_slice3/cfg_sel arrives 0.186 ns after the mean clock, under its 0.300 ns
  FAIL func_fast: u_slice1/bicm_cell[3] arrives 0.220 ns after the mean clock, under its 0.300 ns

The top's flow times each partition by its abstract, whose hold arcs carry
only what the partition's port registers need: ``req_first`` must arrive
0.31 ns after the partition's ``clk`` pin at fast. The budget asks for 0.3 ns
after the mean arrival at the registers, which lie a further part of the
partition's tree behind the pin, so the top's hold repair left these paths
short. The scan inputs come straight from the top's ports, which the top's
constraints allow to arrive at its own mean clock arrival.

Fix
---

``flow/nfb_top/cts.tcl`` now delays the short inputs after the clock tree and
setup repair, before hold repair. At fast and at slow it takes each partition
input's earliest arrival after the top's own mean clock arrival, which stands
for the partitions' because the tree balances them (in flat timing the
partitions' means lay 6 to 20 ps before the top's at fast). Every input that
comes earlier than the minimum budget plus a 0.05 ns margin gets an
``sg13g2_dlygate4sd1_1`` ahead of its ``sg13g2_buf_4`` repeater, so that the
buf_4 still drives the pin. A cell that is not enough is swapped for
``dlygate4sd2_1``, then ``dlygate4sd3_1``, and then a second cell is added,
until every input is clear. The cells and their nets are held and fixed like
the repeaters, after one legalization. A pin whose latest arrival at slow has
less than 1 ns of room below the 6.192 ns maximum is left alone and listed.
Both budgets are read from ``constraints/nfb_slice_ports.sdc``.

The step took two corrections, both found by the flat check on the flow's
parasitics, then read with the kit's cell release. Placed ahead of setup
repair, it let that repair speed up ``u_slice3``'s ``cfg_addr[2]`` afterwards
(0.236 ns in the flat check), so it now follows setup repair. Measured with
placement's normal wire estimate and a 0.1 ns margin, it then left
``u_slice0``'s ``scan_in[3]`` and ``bicm_cell[13]`` short after routing (0.247
and 0.293 ns), because that estimate had the long wires up to ``u_slice0`` as
much as 0.48 ns slower than their extraction. The step now estimates the early arrivals with every wire at
Metal5's resistance and capacitance from the kit's wire values. On the build of
the second version this estimate came out below the extracted arrival at each
of the 204 clocked partition inputs (by 9 ps to 0.97 ns), so it never shows an
input as later than it will be. The late check keeps the normal estimate.

::

  cts: round 0, earliest partition input 0.075 ns after the mean, 96 short of 0.350 ns
  cts: round 3, earliest partition input 0.316 ns after the mean, 11 short of 0.350 ns
  cts: round 4, earliest partition input 0.347 ns after the mean, 0 short of 0.350 ns
  cts: u_slice0/scan_in[2] left short, its latest arrival at slow is 5.239 ns after the mean
  stage cts: ... early_delay_cells 107 early_inputs_left 1 early_input_min_ns 0.347

Results
-------

Both builds are in ``build/nfb_top_a`` (the one before the fix in ``base/``),
made from the same sources with and without the new step, on the partition of
flat-01-signoff-parasitics. Their floorplan already differs from the signed-off
top by the core's margin inside the die's edges, so their slack is compared
with each other only. The flat figures use the top's flow SPEF scaled to each
corner and the partition's sign-off SPEF, since the top has not been signed
off with the fix.

=======================================  ==============  ==============
figure                                   before          after
=======================================  ==============  ==============
setup WNS, finish (ns)                   +0.791          +0.744
hold WNS, finish (ns)                    +0.100          +0.102
setup and hold TNS, finish (ns)          0.000           0.000
router violations                        0               0
cell area, finish (um2)                  5,489,943       5,491,822
strip utilization (floorplan check)      61.2%           61.6%
early delay cells (sd1, sd2, sd3)        0               107 (52, 10, 45)
partition inputs delayed                 0               96
delay cells from hold repair             141             152
flat check                               374 / 28 fail   402 / 0 fail
flat setup WNS, func slow (ns)           +0.591          +0.541
flat hold WNS, fast (ns)                 +0.110          +0.112
=======================================  ==============  ==============

The worst setup path in the flow and in the flat check is the top's own reset
recovery path from ``u_core_reset_sync.synced`` to ``u_l1_skid.in_ready``
in both builds. It passes no delay cell, and its slack moves with placement as
top-08-partition-repeaters found.

Earliest arrival of each input group after its instance's mean clock
arrival, over both modes, every corner and all four instances (ns, early
limit 0.3):

========  ===========  ===========
group     before       after
========  ===========  ===========
bicm_in   0.224        0.390
req_in    0.149        0.390
cfg_in    0.200        0.411
scan_in   0.110        0.400
========  ===========  ===========

The outputs' earliest arrivals did not change (0.146 ns and more, against 0).
Every late arrival stays within its budget. The latest input arrival in func
mode at slow is 5.450 ns of 6.192 (``u_slice0``'s ``cfg_in``, 5.383 ns
before), and the latest scan input 5.264 ns (5.349 ns before). With the fix
the scan shift passes all 21 chains on the new netlist, the equivalence check
with the RTL passes, and the floorplan check passes 9 of 9.

Not checked: the flat check on sign-off's parasitics of the fixed top, which
needs the top rebuilt in ``build/nfb_top`` and signed off again, and the
typ corner in the flow, which the step does not time (the flat check passes
it). The step left ``u_slice0/scan_in[2]`` alone by the late room rule. In the
flat check no scan input of ``u_slice0`` arrives earlier than 0.400 ns.
