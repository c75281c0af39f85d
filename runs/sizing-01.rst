sizing-01: carrier lanes chosen from the first synthesis
========================================================

Both levels were synthesized at full size with ``LANES`` = 2 (the flow's
``make synth``, commit f33355f for the partition and the top's first
synthesis against the partition's abstract), then again with ``LANES`` = 1
in a scratch copy of the same sources. The top's count at one lane comes
from a run against the two-lane abstract of the partition, so the
partition's pins there are those of two lanes; the top's own logic is what
it counts.

=====================  ==========  ==========
cells after synthesis  LANES = 1   LANES = 2
=====================  ==========  ==========
nfb_slice              15,816      16,987
nfb_top (own logic)    9,726       13,483
four slices and top    72,990      81,431
=====================  ==========  ==========

The plan asked for the value whose total comes nearest 127,000. Both lie
below it, and two lanes come nearest, so ``LANES`` stays at 2. Three and
four lanes are excluded by the bank plan (the reference model's sweep misses
the symbol bound at both).

The design is about 36% smaller than planned. As placed and routed, with
port buffers, repair and the clock trees, the partition holds 19,593 cells
and the top 17,689, so 96,061 in all (fill cells aside). The planned sizes in
the documents were corrected to these figures. Nothing was added to reach
the old estimate.
