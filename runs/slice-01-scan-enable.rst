slice-01-scan-enable: the scan enable against the functional clock
==================================================================

This run took the slice RTL as it stood in the working tree before its first
commit (16,347 cells after synthesis) through floorplan and placement, to try
the flow at full size. Its figures are not those of the committed design.

Cause
-----

The flow reads the functional constraints with the ``scan_en`` case lifted, so
that the paths from each scan flop to the next get hold repair. The enable then
became a functional input with the partition's full budget: 6.192 ns of input
delay at 7.692 ns, and a buffer tree of about 1.1 ns to the SCE pins of over
3,000 flops. Every flop missed setup from ``scan_en``, and repair spent an
inverter chain of ten stages on the tree.

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_mapper.g_lane[1].u_lane.level_i[3]$_DFF_P_
     6.192    6.192 v input external delay
     0.132    7.344 v fanout5523/X (sg13g2_buf_8)
     0.005    7.349 v u_mapper.g_lane[1].u_lane.level_i[3]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
    -0.256   slack (VIOLATED)

Fix
---

The enable switches only at the shift clock, where it is timed in the shift
mode (its input delay is half the 40 ns cycle there). The flow now gives each
port that it frees a setup false path from that port, in
``flow/lib/constraints.tcl``; hold stays, so the shift paths still get their
hold buffers. The committed constraints are unchanged, and sign-off holds the
enable by case analysis in the functional mode.

============================  ==========  ==========
figure (place, slow corner)   before      after
============================  ==========  ==========
WNS (ns)                      -0.256      +0.403
TNS (ns)                      -143.238    0.000
hold WNS (ns)                 +0.050      +0.047
worst path                    scan_en to  SRAM read
                              SCE         data
============================  ==========  ==========

Not checked here: the shift mode itself, which the later runs time with
``make timing MODE=shift``.
