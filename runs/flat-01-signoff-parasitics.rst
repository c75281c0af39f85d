flat-01-signoff-parasitics: flat timing on sign-off's own extraction
=====================================================================

``make flat-timing`` now times the top flat from each level's final netlist
and sign-off's own parasitics of each corner: ``layout/final.v`` and
``parasitics/<corner>.spef`` of ``build/signoff/nfb_top`` and of
``build/signoff/nfb_slice``, the partition's file read once for each of
``u_slice0`` to ``u_slice3`` with ``read_spef -path``. ``FLAT_TOP`` and
``FLAT_PARTITION`` name other folders. A flow build folder can stand in for
either level, and its one nominal SPEF is then scaled to the corner as before.
Each mode and corner is one session with one corner loaded. A missing file, a
session that stops or leaves no complete result, or a result line that the
summary cannot read fails the check.

The run below used the sign-off runs of the partition and of the top as they
stood when both had finished, that is before top-09-early-budgets.

Cause of the difference
-----------------------

The earlier flat script reported +0.729 ns setup in func mode at slow on the
partitions' paths, where the partition's own sign-off reported +0.499 ns. Two
things stood behind this.

The partition's +0.499 ns is not a path inside it. It is the scan output
``config_data[4]`` to ``scan_out[1]``, timed against the 6.192 ns that the
budget leaves outside::

  slack  max  output setup  0.498852  scan_out[1]  config_data[4]$_DFF_P_/Q

In flat timing the same path runs through the top's repeaters to the top's
``scan_out[1]`` port, with the top's own 3.08 ns outside share, and has
+2.748 ns. At the partition's pin it arrives 0.864 ns after the mean clock
arrival, inside the 1.5 ns that the budget keeps.

The flat sessions read the kit's own release of the cell Liberty (revision
0.1.4), while sign-off reads the copies in the kit's flow platform (revision
0.1.3). On the same netlist and parasitics the mapper path
``level_q[2]`` to ``rounded_q[13]`` has +3.295 ns at typ with the kit's
release and +3.525 ns with the platform's, exactly sign-off's figure. The
flat check now reads the platform's copies, and ``FLAT_CELLS=kit`` reads the
kit's release.

Results
-------

Flat slack over all paths, on sign-off's parasitics of both levels:

======  ======  =========  ========
mode    corner  setup WNS  hold WNS
======  ======  =========  ========
func    slow    +0.819     +0.336
func    typ     +2.457     +0.179
func    fast    +2.999     +0.100
shift   slow    +1.095     +0.336
shift   typ     +3.869     +0.179
shift   fast    +5.341     +0.100
======  ======  =========  ========

Every driver with loads had parasitics, and the TNS was 0 in every session.
The worst setup path at slow runs inside ``u_slice0`` (SRAM ``bank[2]`` to
``capture[83]``). The worst hold path at fast is the top's own
``reg_wdata[8]`` to ``u_reg_port.access_wdata[8]``, with the same +0.100 ns
as the top's sign-off.

Inside each partition, register to register, the flat slack equals the
partition's sign-off within 1 ps and is the same in all four instances. The
partition's figures are taken from its sign-off slack list, worst endpoint
whose path starts and ends at a register.

======  ======  ==============  ===========  ==============  ==========
mode    corner  sign-off setup  flat setup   sign-off hold   flat hold
======  ======  ==============  ===========  ==============  ==========
func    slow    +0.818          +0.819       +0.417          +0.417
func    typ     +3.516          +3.516       +0.245          +0.245
func    fast    +4.897          +4.897       +0.138          +0.138
shift   slow    +33.126         +33.127      +0.417          +0.417
shift   typ     +35.824         +35.824      +0.245          +0.245
shift   fast    +37.205         +37.205      +0.138          +0.138
======  ======  ==============  ===========  ==============  ==========

The same sessions in func mode with the kit's cell release, and with the
partition's flow SPEF scaled in place of sign-off's, gave inside the
partitions:

==========================  ======  ======  ======  ======  ======  ======
variant                     setup   setup   setup   hold    hold    hold
                            slow    typ     fast    slow    typ     fast
==========================  ======  ======  ======  ======  ======  ======
sign-off SPEF, platform     +0.819  +3.516  +4.897  +0.417  +0.245  +0.138
sign-off SPEF, kit cells    +0.800  +3.295  +4.718  +0.392  +0.226  +0.123
flow SPEF scaled, platform  +0.815  +3.487  +4.885  +0.413  +0.241  +0.136
==========================  ======  ======  ======  ======  ======  ======

The cell release makes the differences over 20 ps (up to 0.221 ns at typ, and
25 ps of hold at slow). The scaled nominal extraction differs by 29 ps at most.
Because the partition's tree is driven by the top's, the flat clock reaches
the partitions' registers at 1.979 to 2.008 ns at slow, against 1.044 ns from
the partition's own pin, but the skew between two registers of one partition,
after the common path is credited, comes out the same.

Port budgets
------------

The generated table of every group, mode, corner and instance is
``build/flat/flat_budgets.txt``. On the layout of this run the check failed::

  FAIL func_fast: u_slice3/scan_in[1] arrives 0.101 ns after the mean clock, under its 0.300 ns
  FAIL func_fast: u_slice3/req_first arrives 0.159 ns after the mean clock, under its 0.300 ns
  ...
  374 passed, 28 failed

Earliest arrival of each group over both modes, every corner and all four
instances, against its early limit (0.3 ns for inputs, 0 for outputs):

==========  ===  ========  ===========================
group       dir  earliest  pin (mode, corner)
==========  ===  ========  ===========================
bicm_in     in   0.220     u_slice1/bicm_cell[3], fast
req_in      in   0.159     u_slice3/req_first, fast
cfg_in      in   0.186     u_slice3/cfg_sel, fast
scan_in     in   0.101     u_slice3/scan_in[1], fast
bicm_ready  out  0.191     u_slice0/bicm_ready, fast
cell_out    out  0.142     u_slice0/cell_valid[0], fast
cfg_rdata   out  0.147     u_slice0/cfg_rdata[12], fast
scan_out    out  0.185     u_slice0/scan_out[3], fast
==========  ===  ========  ===========================

Every late arrival was within its budget. Some of the inputs that came early
at fast also failed at typ (``req_first`` and ``cfg_sel`` of ``u_slice3``,
``scan_in[1]`` of ``u_slice1`` to ``u_slice3``), and ``u_slice3``'s
``scan_in[1]`` failed at slow as well (0.288 ns).
top-09-early-budgets gives the cause and the top's fix.

The check was seen to fail on a missing top netlist (the session stopped, no
result, ``0 passed, 1 failed``), on a result line edited to ``hold_wns n/a``
(unparsed line) and on a result without its closing line (unfinished).

Not checked: crosstalk, and the flat timing of the top after
top-09-early-budgets on sign-off's parasitics, which needs the top's sign-off
run again. The outputs' early limit is the partition's own promise and is
measured at the port buffer's output, ahead of the pin.
