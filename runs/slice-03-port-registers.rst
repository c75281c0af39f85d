slice-03-port-registers: port registers at their pins
=====================================================

This run repeated slice-02-full-size on the same RTL (commit f33355f) after
the floorplan check gained the rule that every port is registered within
50 um of its pin.

Cause
-----

Timing-driven placement puts a port register wherever its other paths pull
it, since the port paths have room (+0.7 ns and more). Seven port registers of
slice-02 lay further than 50 um from their pins:

::

  FAIL  every port registered within 50 um of its pin, not bicm_ready bicm_valid
        cfg_addr[3] cfg_addr[4] cfg_addr[7] req_lanes[0] (7)

Fix
---

After the second global placement each port register is moved next to its
pin on the south edge (``place_port_registers``), and the legalizer settles
them in the rows above. The check follows a port through buffers and through
the delay cells that hold repair puts on some outputs.

============================  ==========  ==========
figure                        slice-02    slice-03
============================  ==========  ==========
ports beyond 50 um (place)    7           0
ports beyond 50 um (final)    not run     0
WNS place (ns)                +0.403      +0.403
WNS final (ns)                +0.439      +0.477
hold final (ns)               +0.103      +0.109
SRAM clock lead (ns)          0.506       0.605
port register spread (ns)     0.018       0.031
router violations             0           0
area final (um2)              749,931     749,441
============================  ==========  ==========

The shift mode at the finish stage has +5.886 ns of setup and +0.109 ns of
hold. Not checked here: sign-off's own timing, DRC, LVS and IR drop.
