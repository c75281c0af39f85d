slice-05-port-buffers: a buffer at every port
=============================================

This run took the slice (RTL commit f33355f) through every stage again and
held the final layout to sign-off's timing, electrical, clock and layout
checks (``--only slack,electrical,clocks`` and
``--only placement,macros,grid,routing,antenna``).

Cause
-----

Sign-off wants a buffer or pad at each port that switches. The flow only
buffered ports where repair found a reason, so the port registers' D pins sat
straight on most input pins:

::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 51 ports meet logic with no buffer or pad between:
        bicm_cell[0], bicm_cell[10], bicm_cell[11], bicm_cell[12], bicm_cell[13] and 46 more

Fix
---

Placement now runs ``buffer_ports -inputs -outputs`` after the scan chains are
stitched, before the second global placement, which put 52 input and 72
output buffers next to the pins. The port registers still lie within 50 um of
their pins.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
sign-off electrical            18 of 19    19 of 19
sign-off setup slack (ns)      +0.494      +0.467
sign-off hold slack (ns)       +0.134      +0.138
flow WNS, finish (ns)          +0.477      +0.432
flow hold, finish (ns)         +0.109      +0.124
SRAM clock lead (ns)           0.605       0.507
port register spread (ns)      0.031       0.022
area, finish (um2)             749,441     750,031
=============================  ==========  ==========

Sign-off's slack (39 items), clocks (10), placement (3), grid (7), macros
(7), antenna (1) and routing (6) pass on this layout, and its setup slack lies
within 35 ps of the flow's. Not checked here: IR drop and power (which need
the workload), DRC and LVS, and the checks of the RTL and netlist.
