# Nitratine-FB

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2. Each layout serves two speed grades, 150 MHz
(`clk` of 6.667 ns) and 130 MHz (7.692 ns), and is signed off at 150 MHz. It
builds the frequency-domain frames of one 8 MHz C2 signal with a 4K FFT. The
top level, `nfb_top`, holds four instances of one hardened partition,
`nfb_slice`, each of which builds one data slice of up to 840 carriers
through a BICM intake, FECFrame packetizer, in-place time interleaver,
frequency interleaver and mapper over five 512x32 SRAMs. The top places the
slices and the scattered, continual and preamble pilots on the
3,408-carrier raster, builds the preamble from L1 part 2 cells, merges
everything into two carriers a cycle for the IFFT neighbour, and holds the
register port. The die is an L around the IFFT neighbour.

Two products share this design. `nfb_top` is the first product's layout,
an L around an IFFT neighbour in the north-east corner. `nfb_top_nw` is a
second SoC's layout of the same netlist, a tall L around a neighbour in the
north-west corner (`doc/plan.rst`, section Derivative outline). Both hold the
same partition, release 1.5's, bit for bit in its base layers.

**Release 1.6** is commit `d5e6c4d`. From a clean clone of it,
`make signoff RELEASE=1` built the partition, `nfb_top` and `nfb_top_nw` in
39 minutes. Sign-off gave SIGNOFF PASS with the release bars at all three
levels at 6.667 ns, goals included. The project's own checks then passed 23
of 24 (runs/release-1.6). The one that failed is `flat_timing_nfb_top_nw`:
the derivative's flat timing misses two of its 402 partition budgets, by up
to 0.062 ns on the arm's `scan_in` at slow, and its flat hold is +0.045 ns
against the +0.05 ns target. Both are listed in `signoff/pending`. The same
layouts, timed by sign-off's timing and power checks at 7.692 ns, meet every
target of the 130 MHz grade, with the same flat hold. The function,
interface, testbench (locked as 1.2 has it), `ID` 0x4E464202 and revision
0x02 are 1.5's, and the partition's base-layer digest is 1.5's
(`09e3e00e...`). Every figure below comes from that run or from runs of the
same layouts named in the table; records, notes and this README are in the
commits after it.

What 1.6 brought:

- runs/nw-01 to nw-03: the derivative. The strip is sized to 62% from the
  derivative's own placement, and each partition net that crosses other
  partitions has two waypoints in the channels, so that it crosses each in
  one straight TopMetal1 leg between the straps (the lower arm's west under
  the notch). The clock may cross partitions on TopMetal1, and the SRAM
  branch is delayed to the lead that the reads need. `make check-crossings`,
  `make route-trial` and `make floorplan-faults` cover findings NW-1 and
  NW-2, each seen to fail on a bad input.
- runs/speed-06: the top's hold repair only at the ends under their margin,
  with margins measured against sign-off, and the top's SRAM lead set from
  the reads: `nfb_top`'s hold cells fell from 600 to 95.
- runs/verify-04: the partition's own logic proved equal to release 1.2's at
  its ports, by composition on its proved units (`make
  enable-equivalence-slice`).

### Building each product

```
make signoff RELEASE=1                 # the partition, both tops, every check
make finish BLOCK=nfb_slice            # the partition (then make abstract)
make finish BLOCK=nfb_top              # the first product, from the partition's views
make finish BLOCK=nfb_top_nw           # the second product, from nfb_top's netlist
make handoff BLOCK=nfb_top_nw          # its GDS, LEF with the L, Liberty, netlist, SPEF, SDC, digests
```

`flow/nfb_top_nw/setup.tcl` takes the first product's settings and changes
only the outline, pins, waypoints, the SRAM lead and the clock's layers;
every stage script and `flow/lib` are shared. The derivative's views carry
the file names `nfb_top_nw.*` and the cell name `nfb_top`.

### Grades and releases

One layout serves both grades. Every constraint that stands for one period
follows `clk_period`, set by `constraints/grade_150.sdc` or `grade_130.sdc`;
sign-off's `-D grade=130 -D period=7.692` times a layout at 130 MHz with the
workload at that period. `constraints/grade_164.sdc` (6.11 ns) is read only
by the shortest-period timing runs.

Earlier releases are built from their own commits: check one out in a clean
clone and run `make signoff RELEASE=1`. Release 1.5 is `ccd2b64`, 1.4 is
`fe4fb81`, 1.3 is `8733ed3`, 1.2 is `d911020` (release 1.1 with `STATUS[3]`
STALL_SEEN and revision 0x02 made on metal, runs/eco-1.2; its make file
rebuilds 1.1 from history first), 1.1 is `bc0be4e` and 1.0 is `8bfaf72`.
Sign-off's `lock` check compares a checkout with today's locked limits, which
now include `nfb_top_nw.limits.toml`. No commit before 1.6 holds that file,
so `lock` fails on every earlier release, 1.5 included, as it failed before
on `bc0be4e` and `8bfaf72`, whose benches came before the lock; the rest of
their sign-off is unchanged. No tag is kept; releases are named by their
commits.

Release 1.6 keeps in both tops what 1.1 to 1.5 brought: spare cells at about
2% of the cell area within 150 um of all logic, the revision ties at 0x02,
`reg_clk`'s pin buffer, the `clk` pin buffer, the core reset's tree, one set
of Liberty files for the flow and sign-off, 21 scan chains that shift
through the final netlists, and base-layer digests in the hand-off. The base
of a metal-only change is 1.6: the digests and the flow that made 1.2 are in
`doc/integration.rst`, section Metal-only changes.

![The first product after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

![The second product after routing: the strip with its SRAMs, u_slice1 and
u_slice2 in a row above it, u_slice3 and u_slice0 stacked in the arm, and
the IFFT neighbour's notch to the north-west](doc/images/nfb_top_nw.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets, the views' checksums) are in `doc/acceptance.rst`.

## Targets and results

Run release-1.6, commit `d5e6c4d`, unless named otherwise. The
three columns are the partition `nfb_slice` (release 1.5's, unchanged), the
first product `nfb_top` and the second product `nfb_top_nw`; flat figures
time a top with the partition's netlist in all four instances. "130 MHz"
names sign-off's `--only slack,clocks,electrical,power` runs of the same
layouts with `-D grade=130 -D period=7.692`, each with its own `--out`.

| target | limit | `nfb_slice` | `nfb_top` | `nfb_top_nw` |
|---|---|---|---|---|
| setup at slow, 6.667 ns, 5% OCV, 230 ps uncertainty | at least +0.05 ns at each level and flat | +0.470 (input budget at its pins) | +0.742, flat +0.563 (`u_slice1` bank 2 read) | +0.441, flat +0.563 (the partition's SRAM read, as in `nfb_top`) |
| hold at fast, 50 ps uncertainty | at least 0, flat at least +0.05 ns | +0.111 | +0.076, flat +0.067 | +0.067, flat +0.045 |
| the 130 MHz grade, same layout | slack at least 0 | +0.470 / +0.111 | +1.764 / +0.076, flat +1.588 | +1.056 / +0.067, flat +1.210 |
| shortest period, timed at 6.11 ns (sign-off's slack check, own `--out`) | reported | +0.005 (SRAM read) | +0.185 on its own paths; the partition view's minimum period misses by 0.067 ns at each `clk` pin; flat +0.006 | +0.051 on its own paths, with the same 0.067 ns miss of the partition view's minimum period; flat +0.006 |
| partition budgets in all four instances, every mode and corner | inputs 0.3 to 5.167 ns, outputs within 1.5 ns | | 402 of 402, earliest input 0.388 ns | 400 of 402: latest input 5.229 ns (two misses, under Closed and open); earliest 0.356 ns |
| energy of one data symbol, 1,712 cycles | at most 104.2 / 549.2 nJ at both grades | 94.6 nJ; 98.6 at 130 MHz | 503.3 nJ; 524.6 at 130 MHz | 504.2 nJ; 526.0 at 130 MHz |
| power on the workload, typical | 19.0 / 93.7 mW | 8.288 mW; 7.489 at 130 MHz | 44.094 mW; 39.839 at 130 MHz | 44.172 mW; 39.941 at 130 MHz |
| starting utilization | 63% partition, 62% strip, within half a point | 63.1% at the floorplan | 62.1% at placement | 61.8% at placement |
| die area | partition 1,137,630 um2; `nfb_top` box 8,604,920 um2; `nfb_top_nw` box 2,640 x at most 3,322.7 um (8,771,920 um2) and L at most 7 mm2 | 1,300 x 875.1 um | L 6.071 mm2 in 3,980 x 2,162.04 um | L 6.066 mm2 in 2,640 x 3,257.84 um (8,600,698 um2) |
| hold cells | as few as the repair needs (1.4: 366) | | 95 (1.5: 600) | 207 |
| clock trees at slow | port registers near the mean | latency 1.818, skew 0.110 ns | latency 3.334, skew 0.133 ns; SRAM lead 1.93 ns | latency 3.270, skew 0.141 ns; SRAM lead 1.93 ns |
| static IR drop per rail | 1.5% partition, 1.0% top | VDD 0.027%, VSS 0.029% | VDD 0.076%, VSS 0.086% | VDD 0.066%, VSS 0.067% |
| channels | at most 40 um | | 40 um | 40 um |
| crossings over partitions on TopMetal1 | at most 175 of 207 wires between straps | | | at most 138 of 175 (`u_slice1`) nets |
| spare cells | about 2%, within 150 um of all logic | 46 groups, 2.08% | 47 groups, 2.20% | 49 groups, 2.17% |
| `clk` pin capacitance | at most 28 fF | | 9.3 fF | 11.3 fF |
| scan | 4 chains a partition, 21 at the top's pins | shift through the final netlist | all 21 shift | all 21 shift |
| DRC, LVS, antennas | no marker | clean | clean; stricter antenna deck 0 violations | clean; stricter antenna deck 0 violations |
| mutants, locked bench | 26 of 30, 14 of 20 | 27 and 18 | 27 and 18 | 27 and 18 |
| symbol time, request latency | at most 1,720 and 11 cycles | | 1,712 and 8 (10 at worst) | 1,712 and 8 (10 at worst) |
| base-layer digest | the partition as 1.5 | `09e3e00e...`, equal to 1.5's | in the hand-off | in the hand-off |

## Closed and open

Closed in this release: the second product, `nfb_top_nw`, signed off at
6.667 ns from a clean clone with the release bars, and the 130 MHz grade on
the same layout (its flat timing is open, below);
`nfb_top` signed off again with its new hold repair; the partition
unchanged, its digest equal to 1.5's; and the derivative's review findings
NW-1 to NW-3 (`doc/design_review.rst`, runs/nw-01 to nw-03). The findings
of the review of 1.5:

1. Hold cells: fixed. The repair pads only the ends under their margin,
   with the margins measured against sign-off (25 ps after the tree, 50 ps
   and 100 ps from input ports on the extracted wires), and the tree's skew
   bound is 0.10 ns. `nfb_top` has 95 hold cells (1.5: 600, 1.4: 366; 98 in speed-06) and
   flat hold of +0.067 ns. No end took six cells: the 435 cells of 1.5 sat
   on 374 ends, one to three each, mostly ends that met the margin
   narrowly, and the gated branches were within 0.045 ns of their sources
   (runs/speed-06).
2. The top's SRAM lead: fixed. It is set from the reads, 1.9 ns asked and
   1.93 ns built, from 2.375 ns; predicted SRAM inputs +1.04 and reads
   +1.01 ns, measured +0.741 and +0.977 ns in speed-06, the inputs short of
   the prediction by a data path that the new placement made 0.44 ns slower
   (runs/speed-06); on the released layout +0.885 and +0.989 ns.
3. Shortest period: measured. All layouts were timed at 6.11 ns by sign-off's
   slack check (`constraints/grade_164.sdc`): figures in the table above.
4. Enable proof of `nfb_slice`: closed by composition. Its own logic is
   proved equal to release 1.2's at its ports, from reset, with the 15
   proved units boxed or shared, in function mode, and assuming that a
   reset flop's clear does not see the edge at which it is released
   (`make enable-equivalence-slice`, 14 min, runs/verify-04); strengthened
   induction was tried and stays undecided.
5. 130 MHz chip power: the top's power check at 130 MHz with
   `-D partition_run=build/signoff130/nfb_slice` prints the top's own
   power, 9.883 mW (`nfb_top_nw` 9.985 mW), and notes that it
   counts the partition only by its Liberty: sign-off's `levels` check
   takes a partition's power only from a run that passed whole, and the
   partition's 130 MHz run cannot pass whole, since its goals are the
   150 MHz grade's. The chip figures at 130 MHz are therefore the sum of
   that print and four times the partition's own 130 MHz print (7.489 mW):
   39.839 and 39.941 mW. This stays open.

Open, with figure and cause:

- `nfb_top_nw` flat timing: `scan_in` of `u_slice0` and `u_slice3` arrives
  5.229 and 5.186 ns after its partition's mean clock at slow in func mode,
  over the 5.167 ns budget, and flat hold is +0.045 ns at fast against the
  +0.05 ns target. The top's setup repair strings inverter pairs on the long
  `scan_in` legs to the arm (0.8 ns on one), which the partition's timing
  view lets pass. The build of nw-01, with the south pins between the SRAMs,
  met both but failed the spare checks; no build met all (runs/nw-03).
- 130 MHz chip power from one sign-off print, above.
- The partition's enable proof rests on its stated assumptions; with
  `scan_mode` free or a one-edge core reset the checker finds a difference
  at `cell_iq` while `cell_valid` is low (runs/verify-04).
- The derivative's skid registers both stand at the strip's west end, so
  the leg to an arm partition is long (+0.95 ns at the pin in nw-01); none
  was moved toward the arm.
- The derivative asks an SRAM lead of 1.8 ns and gets 1.93 ns: the delay
  buffers on the SRAM branch stop at eight.
- The top's spare check floor is now 46 groups, the share and the reach
  unchanged: the reach takes 45 to 49 groups on the layouts of 1.6.
- The partition's SRAM lead lengthens every register's clock, and the
  top's tree balances it: the chip's clock latency is 3.334 ns at slow.
- The SRAM measures of the power plan are not built (`doc/plan.rst`,
  section Power, P5).
- The partition's 24 configuration capture registers stay on the free
  clock: their only enable is `cfg_sel`, which arrives late in the cycle.
- The project's equivalence check of the partition takes its clock gates as
  the enables that they stand for (its job is in `tools/`); sign-off's own
  equivalence and RTL checks passed on every level.
- No run reaches a stall in exactly the clock cycle of a write of 1 to
  `STATUS[3]` (`doc/design_review.rst`, CR-1).
- The mutant survivors are those of 1.2 to 1.5; the bench is locked, so no
  run was added (`doc/design_review.rst`).
- The partition's flow reads its global routes 0.6 to 0.8 ns pessimistic on
  the lane queue's loop, which routes at +0.701 ns (runs/speed-02).
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (runs/excerpts/release-1.6-*.txt).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.6 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make finish BLOCK=nfb_top_nw          # the second product, from nfb_top's netlist
make check-crossings BLOCK=nfb_top_nw STAGE=finish   # nets over each partition against its straps' tracks
make route-trial BLOCK=nfb_top_nw     # global and detailed routing trial of the placement
make floorplan-faults BLOCK=nfb_top_nw STAGE=place  # the floorplan check on six deliberate faults
make enable-equivalence-slice         # the partition's own logic against 1.2, on its proved units (14 min)
make port-compare                     # every port, every edge of every bench run, against 1.2's RTL
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make directed                         # the directed runs of STATUS[3] and the revision
make directed-netlist BLOCK=nfb_top   # STATUS[3] with a stall in the clear's own cycle, on a top's final netlist (also nfb_top_nw)
make directed-stall-fault             # the same run on RTL in which the clear wins, which must fail there
make flat-timing FLAT_TOP=build/signoff/nfb_top_nw FLAT=build/flat/nfb_top_nw   # a top with the partition flat
make slack-classes GRADE=130          # slack by path class at each level, mode and corner
signoff run signoff/nfb_top.toml -D grade=130 -D period=7.692 --only slack,clocks,electrical,power --out build/signoff130/nfb_top
                                      # the 130 MHz grade on the same layout (the partition alike, first)
make sram-energy LEVEL=nfb_top PERIOD=6.667   # power with the SRAMs priced by counted accesses, after make sram-counts
make preamble-equivalence             # the 1.5 preamble builder against 1.4's, register for register
make enable-equivalence               # each unit with register enables against its 1.2 RTL (5 min)
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
python3 scripts/power_breakdown.py build/signoff/nfb_slice   # power by group, unit, SRAM and gate
make area-breakdown BLOCK=nfb_top STAGE=finish   # area by outline region and kind of cell
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, the area breakdowns, the port comparison, the
SRAM counts, the preamble builder's equivalence with 1.4's, and two checks
with twins that must fail on a bad input in `tests/`. `docs` parses every
committed reStructuredText file and fails on any warning, such as a
misaligned table or a short title underline. `machine_paths` fails when a
committed file names a folder of the build machine, so records name results
relative to the checkout, the kit as `$PDK_ROOT/...` and its flow platform as
`$FLOW_HOME/...`. It also builds `nfb_top_nw` through detailed routing, with
its floorplan faults, its crossing check and `crossings_bad_input`, which
passes only if the crossing check fails on a trial with both arms' nets over
`u_slice2`. From a clean clone of `b63c2a3` with an empty `HOME` it passed 43
of 43 in 16 minutes.

`make signoff` runs the `signoff` command at each level and the project's
own checks, and counts what passed.

`build/` holds every result and is never committed. The flow's stages rerun
only when the content of their inputs changes, the thread count included:
build at the default of 8 threads, at which the layouts repeat exactly.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model, the bank sweep and their tests |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts: `lib/` shared, one folder a level |
| `tools/` | everything that names the four tools, and their versions |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and open items |
| `runs/` | the run table and the record of each run that decided something |
