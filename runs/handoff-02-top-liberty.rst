handoff-02-top-liberty: the top's Liberty against flat timing
=============================================================

In handoff-01 the Liberty check of ``make check-handoff`` failed on the top at
every corner. 120 of its 220 clock-to-output arcs lay below flat timing by
up to 0.598 ns, and the reset pins ``rst_n`` and ``reg_rst_n``
carried setup arcs that flat timing did not have. Both faults lie in the
check. The Liberty is right, and no flow change is needed.

The hand-off views of handoff-01 (``build/handoff_d/nfb_top``) were read
again. The same views were also written from the current top build with the
hand-off command lines, into ``build/lib_e/top_views``. The check was run by
hand with its make file command lines, with its outputs in ``build/lib_e``.

Cause in the output arcs
------------------------

The worst arc is ``ifft_iq[29]`` at slow. In flat timing it is driven by a
port buffer (``sg13g2_buf_2``) that stands 1.1 mm from its pin. That buffer
drives 0.2507 pF of wire plus the 10 fF of ``set_load``::

      Cap      Slew     Delay      Time   Description
               0.0836    0.0009    1.8803 ^ u_out_queue.ifft_iq[29]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.2607    0.8299    0.8502    4.1624 ^ output4818/X (sg13g2_buf_2)
                                            ifft_iq[29] (net)
               0.8613    0.1335    4.2959 ^ ifft_iq[29] (out)

The timing model writer puts that wire's capacitance on the output pin, and
its tables start there::

    pin("ifft_iq[29]") {
      direction : output;
      capacitance : 0.2507;
    lu_table_template(template_149) {
      variable_2 : total_output_net_capacitance;
      index_2("0.2506532,0.36,0.6");

A timer adds the pin's own capacitance to the net's load. With the model read
as a cell in a wrapper, with the top's clocks, derates and ``set_load``, the
same arc is timed at 0.2607 pF and gives the flat value to 0.1 ps::

    Table is indexed by
      total_output_net_capacitance = 0.2607
    Table value = 4.0913
       0.2607    0.8615    4.2958    4.2958 ^ u_model/ifft_iq[29] (nfb_top)

The check looked the table up at the ``set_load`` value alone (0.01 pF). It
thus extrapolated 0.24 pF below the table's first index, to 3.5221 ns, which
the late derate made 3.6982 ns. The error was proportional to the output wire's
capacitance. The Liberty holds the wire's delay (0.1335 ns here) and its
capacitance. Both sessions see the same 10 fF load and the same propagated
latency (1.8803 ns to the launching flop, on the main tree), so neither the
load nor the clock differs. The model session matched every one of the 440
flat output values within 2.6 ps at every corner.

The partition's outputs are buffered next to their pins, so their pin
capacitances are small (36 fF at most, on ``scan_out[3]``). That is why its
worst arc, on that pin, was only 26.7 ps low.

Cause in the reset arcs
-----------------------

The check's flat session drops the reset pins' bounds, because a timing model
does not hold them. Its filter matched ``-from [get_ports ...]`` but not the
form that ``write_sdc`` gives the 7.692 ns bound in the hand-off constraints::

    set_max_delay -ignore_clock_latency\
        -from [list [get_ports {reg_rst_n}]\
               [get_ports {rst_n}]] 7.6920

With that bound kept, every path from the reset pins ended on a path delay
rather than a clocked check, and the check skipped them. The model writer
does not carry the bounds. Its two arcs are the plain clocked checks, as
computed without the bounds:

============= ======= =========================================== ======= ======= ======= =======
pin           clock   end                                         arrival latency margin  arc
============= ======= =========================================== ======= ======= ======= =======
``rst_n``     clk     ``u_slice0/rst_n`` (partition's setup arc)  2.6295  0.6768  -0.4512 1.5015
``reg_rst_n`` reg_clk ``u_port_reset_sync.meta`` recovery         0.1421  0.6303  0.2356  -0.2525
============= ======= =========================================== ======= ======= ======= =======

Values are in ns at slow. The Liberty gives 1.50152 and -0.25254. The
recovery check of ``rst_n``'s own synchronizer (``u_core_reset_sync.meta``,
0.0172 ns) lies below the partition's arc. Neither side has a hold arc on
the reset pins, because the model has no removal arcs and the flat session
keeps the ``set_false_path -hold`` of both pins.

Fix
---

``scripts/check_handoff_liberty.py`` now looks each clock-to-output table up
at the constraints' load plus the pin's own ``rise_capacitance`` or
``fall_capacitance``, falling back to ``capacitance``. A pin without any of
them fails the arc types. ``scripts/check_handoff_liberty.tcl`` also drops a
``set_max_delay`` or ``set_min_delay`` whose ``-from`` is a ``[list`` of
ports. It now leaves out 691 lines of the top's constraints, where it left
out 690. Its flat values are unchanged, and it adds the two reset setup values.

Results
-------

Worst difference, Liberty less flat, in ns. Before is handoff-01's check and
after is the corrected check, on the same views and flat timing.

===================================== =================== ==================
arcs                                  before              after
===================================== =================== ==================
top, clock to output, slow            -0.5977, 120 fail   +0.0026
top, clock to output, typ             -0.3454, 120 fail   +0.0019
top, clock to output, fast            -0.2048, 120 fail   +0.0013
top, reset setup arcs                 2 only in Liberty   302 of 302 match
partition, clock to output, slow      -0.0267             -0.0021
partition, clock to output, typ       -0.0161             -0.0017
partition, clock to output, fast      -0.0109             -0.0012
===================================== =================== ==================

Both levels pass 9 of 9 at every corner. The whole ``make check-handoff
BLOCK=nfb_top``, run on links to handoff-01's views
(``HANDOFF=build/lib_e/handoff_d_copy``), passed 9 checks of 9. On the views
of the current top build, the old check failed in the same way (-0.5798 ns
at slow on ``ifft_iq[9]``, 120 arcs). The corrected check passes there too,
worst +0.0032 ns. Every case also passes with an output tolerance of
0.010 ns in place of 0.030 ns.

Failing once
------------

================================================ ===========================================================
bad input                                        result
================================================ ===========================================================
``ifft_iq[29]``'s pin capacitance set to 0       ``output_max values FAIL 2 of 220 beyond 0.030 ns; worst
                                                 ifft_iq[29] rise (clk) Liberty 3.6982, flat 4.2959``
``rst_n``'s setup arc taken out of the Liberty   ``setup arcs FAIL 301 in both, 0 only in the Liberty,
                                                 1 only in flat timing (rst_n)``
================================================ ===========================================================

The old flat session, which kept the reset bound, gave ``2 only in the
Liberty (reg_rst_n rst_n)``.

Open
----

* 60 of the top's 110 outputs are driven from more than 50 um away by the
  port buffers that ``buffer_ports`` placed (51 ``sg13g2_buf_2`` and 9
  ``sg13g2_buf_1``), and 59 of them from more than 200 um (the IFFT outputs
  up to 1.7 mm). The Liberty states this correctly, but the port transitions
  reach 0.86 ns at slow (``ifft_iq[29]``). The arcs are right only for a
  timer that counts an output pin's own capacitance into the load, as the
  flow's timer does. A timer that leaves that
  capacitance out would read them up to 0.6 ns low. A buffer next to each pin
  would remove both issues but was not tried.
* The reset pins' arcs are clocked checks, and the 7.692 ns and 5.692 ns
  bounds of the top's constraints are not in the model. The level above must
  bound its reset nets itself.
* The output tolerance in the make file (0.030 ns) was left as it is.
* Sign-off's own timing and other timers were not run on the model.
