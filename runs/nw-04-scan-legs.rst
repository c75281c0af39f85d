nw-04: the arm's scan_in legs
=============================

Release 1.6's flat timing of the derivative missed two of its 402 budget
comparisons, both in func mode at slow: ``u_slice0/scan_in[1]`` arrived
5.229 ns after the instance's mean clock arrival and ``u_slice3/scan_in[2]``
5.186 ns, against 5.167 ns. This record traces both legs on a rebuild of
the 1.6 layout (same flow as commit ``d5e6c4d``, whose ``nfb_top`` came out
with 1.6's base-layer digest ``afd5fb17…``) and on the layout built after
the fix. The traces come from ``scripts/trace_path.tcl`` at the slow corner
on the flow's extraction of the finished stage.

What launches the legs
----------------------

Every partition chain is a whole chain of the top: ``scan_in[4s + k]`` of
the top drives ``scan_in[k]`` of ``u_slice`` s, and the chain's end drives the
top's ``scan_out`` directly. The launching element of each arm ``scan_in``
is therefore the scan port itself, on the south edge at x = 2,454 to
2,461 um, and not a top register. Its input delay is the tester's share,
2.667 ns after the top's mean clock arrival. The arm's registers are
clocked about 0.16 ns before the top's mean (nw-03), so of the partition's
5.167 ns the top keeps 5.167 - 2.667 - 0.16 = 2.34 ns for the leg from the
port to the pin. The plan's wire table had given the leg the whole budget.

The 1.6 route
-------------

``u_slice0/scan_in[1]``, from ``scan_in[1]`` at (2,460, 0.4) um:

* A ``buf_1`` beside the pin, then north to the strip's top rows, then west
  along them on Metal3 through ten ``inv_8`` to x = 464 um, where a
  ``buf_16`` stands.
* Back east on Metal3 through a length repeater and two inverters to the
  first waypoint at (1,424.6, 404.5) um, the westernmost slot of the
  upper arm's spread.
* TopMetal1 over ``u_slice2`` (891 um) to the second waypoint at
  (1,424.6, 1,319.2) um, east on Metal3 to x = 1,746 um, and TopMetal1 over
  ``u_slice3`` (908 um) to the pin's repeater at (1,787.0, 2,237.8) um.

In all 5,859 um of wire and 23 stages, 2.387 ns from the port to the pin,
0.407 ns/mm. ``u_slice3/scan_in[2]``, from ``scan_in[14]``, went west along
the strip to the lower arm's waypoint at x = 326.9 um, over ``u_slice1`` on
TopMetal1, and back east 1.46 mm in the channel under the notch: 5,105 um,
2.334 ns, 0.457 ns/mm.

The detour to x = 464 um was set at placement. In the placement database
the leg's ``buf_16`` stood at x = 14.9 um, at the strip's west end. The
timing-driven global placement inserts buffers while the channels are
still closed (its log reads "virtual: false"), and this one, on a net whose
two ends lie at x = 1,787 and 2,460 um, ended 2.4 mm away. When the
waypoints went in, the leg kept it, and the setup repair then strung
inverter pairs along its course. The partition's timing view never showed
the leg as short: its setup arc at ``scan_in`` is -1.27 ns, so the view
allowed the pin an arrival 0.74 ns later than the budget, and the repair
stopped at +0.474 and +0.465 ns.

The fix
-------

* The top's repair reads the partition's budget views, in which every
  input's setup check is the late budget (plan, section Port budgets). On
  the 1.6 layout the two legs read -0.261 and -0.216 ns there, the only two
  partition pins below zero; ``u_slice1/scan_in`` came next at +0.001 ns.
* Before the waypoints go in, each crossing net loses the buffers and
  inverter pairs of the first placement, back to its driver or the port's
  own buffer (292 cells in the derivative). The waypoints and the length
  repeaters then lay the net out from its two ends.
* Nets to and from the scan ports do not join the spread. Their waypoints
  stand below the pin itself, over the partitions beneath it: the upper arm
  over ``u_slice3`` and ``u_slice2``, the lower arm over ``u_slice2``. That
  is 3 of the upper arm's nets and 8 of the lower arm's. In the routed
  layout 99, 109 and 103 nets cross ``u_slice1``, ``u_slice2`` and
  ``u_slice3`` on TopMetal1, of the 175 usable between the straps
  (``make check-crossings STAGE=finish``).

Chain order was left as it is: the legs start at the ports, and a top chain
segment ahead of each partition chain would have put a port's tester share
onto a top register's leg instead, which the fix made unnecessary.

Results
-------

======================================= ================ ================
figure                                  1.6              after
======================================= ================ ================
``u_slice0/scan_in[1]`` wire (um)       5,859            3,025
its delay, port to pin (ns)             2.387            1.286
its slack, timing view (ns)             +0.474           --
its slack, budget view (ns)             -0.261           +0.809
``u_slice3/scan_in[2]`` wire (um)       5,105            2,132
its delay, port to pin (ns)             2.334            1.340
its slack, budget view (ns)             -0.216           +0.799
latest arm ``scan_in``, flat (ns)       5.229, 5.186     4.489, 4.223
budget comparisons, flat                400 of 402       402 of 402
======================================= ================ ================

The flat arrivals after the fix come from a sign-off slack run
(``--only slack``, own ``--out``) and ``make flat-timing`` on its netlists
and parasitics, with the partition's sign-off run. The lower arm's leg
holds a ``dlygate4sd2_1`` that the early-input pass put ahead of its
repeater (0.383 ns), which is why its delay per mm is the higher. The
release record gives the signed-off figures.

The route after the fix, ``u_slice0/scan_in[1]``: north from the port on
Metal2 to Metal4, west on Metal3 along the strip's top rows to the waypoint
at (1,786.6, 400.7) um, then TopMetal1 over ``u_slice2`` (884 um) and over
``u_slice3`` (908 um) to the repeater. ``u_slice3/scan_in[2]``: north on
Metal4 and Metal5 to the waypoint at (1,792.8, 396.9) um and TopMetal1 over
``u_slice2`` (882 um).

Not done here: the lengths of the other interfaces are in the plan's wire
table, which now gives the measured longest wire to every instance.
