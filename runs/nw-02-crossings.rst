nw-02: crossings over the partitions, the routing trial and the floorplan faults
================================================================================

Findings NW-1 and NW-2 of the derivative's review each need a check that is
seen to fail. Both run on the derivative's own databases.

Crossings over the partitions
-----------------------------

``make check-crossings`` reads a stage's database. For each partition it
takes the TopMetal1 straps from the partition's abstract, counts the wires
that fit between them on the router's 2.28 um tracks (one track in two for
1.64 um wires at 1.64 um spacing), and keeps 15% free, as the flow's global
routing does: 175 of 207 wires in 52 gaps. It counts two things against
that: the nets with pins both below and above the partition within its
span, which must cross it, and the nets whose global routes or wires cross
its middle on TopMetal1.

``make route-trial`` routes a stage's placement globally, and in detail with
``TRIAL_DETAILED=1``, in a folder of its own, then runs the crossing check on
the trial. The trial takes the flow's layer adjustments but no timing repair.

============================== ============ ============ ============ =========
database                       ``u_slice1`` ``u_slice2`` ``u_slice3`` result
============================== ============ ============ ============ =========
derivative's placement,        154 / 114    118 / 112    83 / 84      pass
detailed-route trial
derivative, routed (finish)    155 / 112    117 / 113    82 / 84      pass
trial with both arms' nets     31 / 11      204 / 184    83 / 83      FAIL
over ``u_slice2``
============================== ============ ============ ============ =========

Each cell gives the nets that must cross and those that cross on TopMetal1,
against 175. ``u_slice0`` has nothing above it and counts 0 in every row.
The detailed-route trial of the derivative's placement ended with no
violation (``trial: 0 violations after detailed routing``).

The failing trial gives the lower arm's waypoints to the channel above the
strip at x = 1,400 to 2,600 um, so that both arm partitions' nets run down
over ``u_slice2``, which is finding NW-1's case. It is placed in its own
build folder with ``TRIAL_WAYPOINTS``:

.. code-block:: text

   crossings: u_slice2   FAIL  204 nets must cross it, 184 cross it on TopMetal1,
   of 175 usable: 207 wires fit in 52 gaps between 51 straps

The global router squeezed 184 of them onto TopMetal1 there and reported
1,397 gcell edges over their adjusted capacity, all with free tracks, so it
did not stop. The check is in CI as ``crossings_nfb_top_nw`` on the routed
derivative and ``crossings_bad_input`` on this trial.

Floorplan faults
----------------

The top's floorplan check takes a deliberate fault in memory (``FAULT``).
``make floorplan-faults`` runs six, and each must fail its item:

=============================== =============== ===========
fault                           item            result
=============================== =============== ===========
die as its whole bounding box   ``l_area``      caught
die as its whole bounding box   ``notch``       caught
``u_slice0`` turned MX          ``orientation`` caught
``ifft_valid`` 400 um west      ``pins``        caught
``bicm_l1_valid`` 700 um north  ``pins``        caught
``reg_rdata[0]`` 20 um north    ``pins``        caught
=============================== =============== ===========

Two faults failed to run at first: the MX turn stopped the check, because a
FIRM instance cannot change its orientation (the fault now lifts the status
for the turn), and ``bicm_valid`` is no port (it is now ``bicm_l1_valid``).
Neither was counted as caught.
