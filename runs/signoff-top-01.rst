signoff-top-01 and signoff-top-02: whole sign-off runs of the top
==================================================================

Both runs used ``signoff run signoff/nfb_top.toml`` on the top as built by
the flow with the partition's views from signoff-slice-01.

signoff-top-01
--------------

The first run (top of commit 6697949) failed six checks:

===========  ============================================================
check        what failed
===========  ============================================================
drc, lvs     ``u_slice3`` (mirrored, MY) lay over ``u_slice2`` in the GDS:
             thousands of Metal1, Metal2 and contact markers at x 2,650 to
             2,680 um, and the cells differed from the database
crossings    no entries for the register port's handshake, its held data
             and the resets
structure    ``bicm_l1_cell[14:12]`` read by nothing
levels       the partition's run had failed
record       no row yet
===========  ============================================================

The GDS merge gave KLayout's DEF reader the partition's LEF by a path
relative to the project, and the reader takes such paths from the DEF's
folder. It found no LEF for ``nfb_slice``, made a dummy of no size, and put
the mirrored copy's origin on the DEF location, one block width west. The
merge now reads the LEF by its full path and checks every macro against its
DEF placement box, failing with a message; it was seen to fail on the old
paths ("u_slice3 (nfb_slice) is not at (2680000, 300000) in the GDS"). The
crossings were listed with their schemes, and the three reserved L1 bits
were allowed with the specification's reason.

signoff-top-02
--------------

The second run (top of commit 79bc1fe, with the partition repeaters of
top-08-partition-repeaters, and ``--record``) gave SIGNOFF OPEN: 29 checks
passed, and only ``levels`` is open, because the partition's run is open on
its mutant draw. Verdict lines: ``runs/excerpts/signoff-top-02.txt``.

=======================  ===========
figure                   value
=======================  ===========
setup slack              +1.096 ns
hold slack               +0.100 ns
power on the workload    109.5 mW
static drop              0.092%
clock skew               0.147 ns
port register spread     0.056 ns
DRC markers              0
=======================  ===========

The run took about 10 minutes; DRC of the 8.8 mm2 bounding box took under
9 minutes once the overlap was gone, against 29 with it.
