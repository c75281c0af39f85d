# Nitratine-FB

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2. Each layout serves two speed grades, 150 MHz
(`clk` of 6.667 ns) and 130 MHz (7.692 ns), and is signed off at both. It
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
same partition, bit for bit in its base layers.

Every SRAM can be tested at speed through its BIST port: one memory-test
controller in each partition and one in the top run March C- on two
backgrounds and a rotating mask element over all 23 SRAMs in 11,268 cycles
(`doc/interface.rst`, section Memory test; `doc/integration.rst`, section
Memory test, for test engineers).

**Release 1.8** is commit `75ea08c`. It mends two defects of release
1.7.1's RTL (review rows RD-1 and RD-2, runs/release-1.8): a BICM stream
that stopped between FECFrames stopped every slice for good, and a register
read that met the assertion of `rst_n` could be acknowledged in reset with
`reg_rdata` = 0. The partition, `nfb_top` and `nfb_top_nw` are built again
from the mended RTL in one pass, with no ECO or metal-only patch. Each
level and grade passed a whole sign-off run on these layouts, which recorded
its figures (`signoff run --record`, runs/signoff.csv). From a clean clone
of `75ea08c`, `make signoff RELEASE=1` gave SIGNOFF PASS with the release
bars at all three levels at 6.667 ns and with each level's 130 MHz configuration, the
memory-test runs, flat timing and all 34 own checks passing, with base-layer
digests equal to the recorded layouts' (runs/release-1.8). CI from a clean
clone of `75ea08c` passed 54 of 54.

What 1.8 brought:

- The TI writer completes with dummies a block that a stream leaves short
  between frames: while the TI read stream is idle, and in block 0, it asks
  for dummies as long as the block's remaining positions exceed the cells on
  their way, from the stream's first cell after reset.
- A reset synchronizer in `reg_clk`, asserted by `rst_n` or `reg_rst_n`,
  clears the register port's done synchronizer, `reg_ack` and `reg_rdata`;
  no request is taken in `reg_rst_n`, and an access whose request fell
  before it finished is not acknowledged.
- Three directed runs of the testbench, `stop_after_first`,
  `stop_before_first` and `reset_read_ack`, which fail on 1.7.1's RTL
  (`make directed-defects`, in CI) and pass on 1.8's. Sign-off's bench
  check is at its limit of twelve runs, so they are not among its runs.
- *Nitratine-FB interface*: the dummy rule, the register port in reset,
  and procedures that lose no cell for a pilot change in traffic and for a
  commit after a slice was disabled; the read-back of FRAME_SYMBOLS and
  L1_CELLS, when UNDERRUNS counts, each data cell's own PLP and when
  `bicm_l1_ready` rises again are stated.
- The derivative's placement takes every placement buffer and inverter off
  a crossing leg up to the longest run with an even count of inverters, so
  that a scan leg reaches its port straight (runs/release-1.8).

**Since release 1.8** the RTL and the layouts are unchanged; the
specification, the testbench and the proofs moved on (runs/verify-06):

- *Nitratine-FB interface*, section Commit: step 1 adds D to the block
  count of a slice that was disabled for D output blocks and takes
  SYMBOL_COUNT / 4 into the largest, so that a commit after every enabled
  slice was disabled takes effect at block B.
- The three cases of 1.8 also run after a reset at the end of sign-off's
  `reset_clk`, `starve` and `drain`, so its gate-level, coverage and
  mutant runs see them. `stall_seen` ends with register reads at a 2 ns
  `reg_clk`, outside the specified 25 MHz, which catch the register port's
  done level set regardless of `access_done`.
- `make directed-mutants` applies each caught survivor to a copy of the RTL
  and expects its run to fail; the other survivors of 1.8's draws are
  argued unobservable at the ports in runs/verify-06, most with a proof.
- `make enable-equivalence` passes 15 of 15 units again: the reference
  for the TI writer and the register port is 1.2's RTL with 1.8's mend
  applied.
- Whole sign-off runs with the release bars on this bench in the working
  tree, on release 1.8's layouts: SIGNOFF PASS at `nfb_slice` (commit
  `5972d89`), `nfb_top` and `nfb_top_nw` (commit `7456c41`), with the same
  timing, power and energy figures as 1.8's record. Mutants caught at the
  tops rose from 26 to 27 of 30 (17 of 20 in control logic); the
  partition's release run counts 27 of 30 and 18 of 20, its own bench aside
  (runs/excerpts/verify-06-signoff.txt). The later commits change only the
  fast `reg_clk` case and a directed run, neither in the partition's runs.
  At 130 MHz, `nfb_slice_130` and `nfb_top_130` passed whole runs on
  `7456c41` too; `nfb_top_nw_130` was not run again on this bench, and no
  clean-clone release run was made.

Release 1.7 added the memory test of all 23 SRAMs (runs/release-1.7); 1.7.1
mended its CI proof of the preamble builder (runs/release-1.7.1).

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
follows `clk_period`, set by `constraints/grade_150.sdc` or `grade_130.sdc`.
Each level has a sign-off configuration for each grade: `signoff/LEVEL.toml`
at 150 MHz and `signoff/LEVEL_130.toml` at 130 MHz, with the grade's port
budgets and period goal and the same power and energy goals; the settings
they share are in `signoff/nfb_slice.common.toml` and
`signoff/nfb_top.common.toml`. A top's 130 MHz run counts the partition
from the partition's 130 MHz run (`build/signoff/nfb_slice_130`).
`constraints/grade_164.sdc` (6.11 ns) is read only by the shortest-period
timing runs of 1.6.

Each level also has `signoff/LEVEL_mbist.toml`, whose workload is the
memory test's window in the `reset_reg` run. `make signoff` runs its lock,
power, grid and static-drop checks after the level's own sign-off; the
tops count each partition at its memory-test power
(`make mbist-partition-power`).

Earlier releases are built from their own commits: check one out in a clean
clone and run `make signoff RELEASE=1`. Release 1.7.1 is `461f705`, 1.7 is
`8d6e35f`, 1.6.1 is `5e4d3bf`, 1.6 is `d5e6c4d`, 1.5 is `ccd2b64`, 1.4 is
`fe4fb81`, 1.3 is `8733ed3`, 1.2 is `d911020` (release 1.1 with `STATUS[3]`
STALL_SEEN and revision 0x02 made on metal, runs/eco-1.2; its make file
rebuilds 1.1 from history first), 1.1 is `bc0be4e` and 1.0 is `8bfaf72`.
Sign-off's `lock` check compares a checkout with today's locked limits, which
now include `nfb_top_nw.limits.toml`. No commit before 1.6 holds that file,
so `lock` fails on every earlier release, 1.5 included, as it failed before
on `bc0be4e` and `8bfaf72`, whose benches came before the lock; the rest of
their sign-off is unchanged. No tag is kept; releases are named by their
commits.

Release 1.8 keeps in both tops what 1.1 to 1.7.1 brought, the memory test
included: spare cells at about
2% of the cell area within 150 um of all logic, the revision ties (now at
0x03, this base's revision),
`reg_clk`'s pin buffer, the `clk` pin buffer, the core reset's tree, one set
of Liberty files for the flow and sign-off, 21 scan chains that shift
through the final netlists, the budget views, the 130 MHz configurations and
base-layer digests in the hand-off. Release 1.8 is a new base, and the base
of a metal-only change: the digests and the flow that made 1.2 are in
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

Run release-1.8, commit `75ea08c`: `make signoff RELEASE=1` from a clean
clone, 206 minutes with CI sharing the machine for its first 50, 34 of 34 checks passed (runs/excerpts/release-1.8-make.txt). The three columns are the partition `nfb_slice`, the first
product `nfb_top` and the second product `nfb_top_nw`; flat figures time a
top with the partition's netlist in all four instances. "130 MHz" names each
level's whole sign-off run with its `_130` configuration, and "memory test"
each level's `_mbist` run, in the same release run. Hold cells, SRAM leads,
spare shares and the tops' starting utilization come from the same
layouts, rebuilt byte for byte in the working tree and in CI.

| target | limit | `nfb_slice` | `nfb_top` | `nfb_top_nw` |
|---|---|---|---|---|
| setup at slow, 6.667 ns, 5% OCV, 230 ps uncertainty | at least +0.05 ns at each level and flat | +0.466 | +0.403, flat +0.402 | +0.486, flat +0.576 |
| hold at fast, 50 ps uncertainty | at least 0, flat at least +0.05 ns | +0.104 | +0.051, flat +0.052 | +0.053, flat +0.053 |
| the 130 MHz grade, same layout | slack at least 0 | +0.466 / +0.104 | +1.428 / +0.051 | +1.511 / +0.053 |
| partition budgets in all four instances, every mode and corner | inputs 0.3 to 5.167 ns, outputs within 1.5 ns | | 402 of 402 | 402 of 402 |
| energy of one data symbol, 1,712 cycles | at most 104.2 / 549.2 nJ at both grades | 95.7 nJ; 99.8 at 130 MHz | 515.8 nJ; 537.8 at 130 MHz | 515.1 nJ; 537.2 at 130 MHz |
| power on the workload, typical, the chip by one sign-off print | 19.0 / 93.7 mW | 8.387 mW; 7.579 at 130 MHz | 45.194 mW; 40.841 at 130 MHz | 45.125 mW; 40.792 at 130 MHz |
| memory test: cycles, power at 150 MHz, static drop | drop within 1.5% (partition) and 1.0% (top) | 11,268; 32.640 mW, 0.050% / 0.037% | 11,268; 171.705 mW, 0.102% / 0.096% | 11,268; 170.664 mW, 0.097% / 0.103% |
| starting utilization | 63% partition, 62% strip, within half a point | 62.9% at the floorplan | 62.4% at placement | 61.6% at placement |
| die area | partition 1,175,200 um2; `nfb_top` box 8,771,920 um2; `nfb_top_nw` box 2,640 x at most 3,322.7 um and L at most 7 mm2; the project's goals from 1.7's outlines | 1,300 x 900.09 um | L 6.206 mm2 in 3,980 x 2,196.06 um | L 6.166 mm2 in 2,640 x 3,295.64 um |
| hold cells | `nfb_top` at most 95, `nfb_top_nw` at most 207 (1.6) | | 77 | 172 |
| clock trees at slow | port registers near the mean; SRAM lead on both clock pins | latency 1.878, skew 0.127 ns; lead 1.37 ns at `A_CLK` and `A_BIST_CLK` | latency 3.326, skew 0.196 ns; lead 1.86 ns at both pins | latency 3.824, skew 0.153 ns; lead 1.99 ns at both pins |
| static IR drop, workload, worst rail | 1.5% partition, 1.0% top | 0.035% | 0.067% | 0.065% |
| channels | at most 40 um | | 40 um | 40 um |
| crossings over partitions on TopMetal1 | at most 175 of 207 wires between straps | | | 97, 116 and 98 nets over `u_slice1` to `u_slice3` |
| spare cells | about 2%, within 150 um of all logic | 46 groups, 1.97% | 52 groups, 2.24% | 51 groups, 2.13% |
| scan | 4 chains a partition, 21 at the top's pins | shift through the final netlist | all 21 shift | all 21 shift |
| DRC, LVS, antennas | no marker | clean | clean | clean |
| mutants and coverage, the design's bench | 26 of 30, 14 of 20; 90% | 28 and 18; lines 99.4%, branches 98.6% | 26 and 17; lines 99.5%, branches 98.8% | 26 and 17 |
| symbol time, request latency | at most 1,720 and 11 cycles | | 1,712 and 8 (10 at worst) | 1,712 and 8 (10 at worst) |
| base-layer digest | a new base | `db9a01d4...` | `f3563a96...` | `965cb1e8...` |

## Closed and open

Closed in release 1.8:

1. RD-1: a BICM stream that stops between FECFrames, after the first TI
   block or before it, no longer stops the output; dummies complete the
   short block, its cells come out and the data symbols go on
   (`stop_after_first`, `stop_before_first`, model tests).
2. RD-2: no register access is acknowledged while `rst_n` is asserted; a
   read held through it is performed after the release and returns the
   register's value (`reset_read_ack`, 48 points). The crossing reason of
   the read data is true as written, and the raw resets still reach only
   reset synchronizers (sign-off's crossing check).
3. The three runs fail on release 1.7.1's RTL (`make directed-defects`, a
   CI check) and pass on 1.8's.
4. *Nitratine-FB interface*: the pilot change in traffic and the commit
   after a disabled slice as procedures that lose no cell, and the
   read-back, counting and ready rules that a reader had to guess.
5. The derivative's `scan_in[2]` leg to `u_slice0`, which placement had
   sent round the strip's west end, runs straight below its pin (three
   attempts, runs/release-1.8).

Closed since release 1.8, with the RTL and layouts unchanged
(runs/verify-06):

1. The three cases of RD-1 and RD-2 run inside sign-off's `reset_clk`,
   `starve` and `drain`, and sign-off's bench, gate-level, coverage and
   mutant runs pass with them at all three levels at 150 MHz.
2. Release 1.3's enable proofs hold for all 15 units.
3. The register port's done level set regardless of `access_done` is
   caught by the fast `reg_clk` reads at the end of `stall_seen`.
4. *Nitratine-FB interface*, Commit step 1, for a commit after every
   enabled slice was disabled.

Open, with figure and cause:

- The controller is 1,117 cells in the partition and 1,303 in the top,
  against the plan's estimate of about 500: the estimate left out the
  compare of every read bit (runs/mbist-01). Nothing was added or cut for
  the size.
- The sign-off bench builds without assertions, so its runs do not check
  the SRAM wrappers' select-rule assertions; every simulator run does
  (`make directed`, the X check and the netlist runs).
- The tops' memory-test runs count each partition by its memory-test power
  as one number (`make mbist-partition-power`), which sign-off marks as an
  estimate.
- The workload's power stands 1.6% above 1.6.1's at `nfb_top` (45.194 mW
  against 44.491 mW; 1.7 had 45.560 mW), from the memory test's controllers
  and the taller partition. Both grades stay within 1.6's goals.
- The second BICM skid before each partition stands at the strip's west
  end, beside the first (runs/nw-06, four attempts).
- The budget views leave the inputs' and outputs' early budgets to other
  means and read late inputs 0.14 to 0.2 ns pessimistic (runs/nw-05).
- The tops' trees give SRAM leads of 1.86 ns (`nfb_top`) and 1.99 ns
  (`nfb_top_nw`) against the plan's 1.8 ns at most; `A_BIST_EN`'s bound
  takes 2.5 ns in both tops.
- Release 1.3's enable proofs against 1.2 hold for all 15 units on 1.8's
  RTL, the TI writer and the register port against 1.2 with 1.8's mends
  applied (runs/verify-06). Two steps of the
  partition's proof were already not held on 1.7 (the slice memory's shell
  and box have 1.6.1's ports, and the partition's own step would have to
  leave the memory-test registers out of the access stream), so
  `make enable-equivalence-slice-fault` fails too (runs/verify-05).
  `make port-compare` stands for the ports against 1.6.1, without
  `reset_clk`.
- The testbench's block check takes every place that was never requested
  as a stream cell; a dummy in such a place would put its reference out of
  step. No run meets this.
- The partition's enable proof rests on its stated assumptions
  (runs/verify-04); the top's spare check floor is 46 groups; the SRAM
  measures of the power plan (P5) are not built; the partition's 24
  configuration capture registers stay on the free clock; the project's
  equivalence check takes clock gates as their enables; STATUS[3]'s netlist
  runs take the clear cycle from the RTL run; the partition's flow reads
  its global routes 0.6 to 0.8 ns pessimistic on the lane queue's loop; the
  shortest period was measured on 1.6's layouts only.
- Clock skew at slow is 0.196 ns at `nfb_top` and 0.153 ns at
  `nfb_top_nw` (1.6.1: 0.156 and 0.144 ns), within sign-off's clock check;
  the plan expected about 0.15 ns.
- Mutant survivors of 1.8's draws with no test that catches them. The
  register port's `done` set regardless of `access_done` is caught, but
  only by reads at a 2 ns `reg_clk`, outside the specified 25 MHz. Of the
  other ten, six are proved or shown by invariants to change no port
  (a header cell's PLP bit, the controller's element 6 compare, the FI
  writer's `active`, the TI reader's lost `fetch_valid` reset, two
  lane-queue terms), and four rest on reading the RTL and port traces: a
  partition's reset synchronizer releasing one edge early, the pilot map's
  `granted` never set and the TI reader's pending position bit, which
  change only cycles that the interface leaves free, and an SRAM enabled
  while idle (runs/verify-06). The partition's short-symbol counter past
  bit 13 is caught only by its own bench, which a release run does not
  count.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (runs/excerpts/release-1.8-make.txt).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.8 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make finish BLOCK=nfb_top_nw          # the second product, from nfb_top's netlist
make check-crossings BLOCK=nfb_top_nw STAGE=finish   # nets over each partition against its straps' tracks
make route-trial BLOCK=nfb_top_nw     # global and detailed routing trial of the placement
make floorplan-faults BLOCK=nfb_top_nw STAGE=place  # the floorplan check on six deliberate faults
make enable-equivalence-slice         # release 1.3's partition enables against 1.2 (two steps not held on 1.7, see Closed and open)
make port-compare                     # every port, every edge of 1.6.1's bench runs but reset_clk, against 1.6.1's RTL
make port-compare-fault               # the same on RTL whose BICM skid holds ready a cycle longer, which must fail
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make sram-counts SRAM_COUNT_RUN=reset_reg SRAM_COUNT_WINDOW="mbist_start_ns mbist_end_ns" PERIOD=6.667
                                      # the same over the memory test's window
make directed                         # the directed runs of STATUS[3], the revision, the SRAM faults, stopped streams and rst_n in a read
make directed-defects                 # the stopped-stream and rst_n runs on 1.7.1's RTL, each of which must fail
make directed-mutants                 # each caught survivor of sign-off's mutant draws on a copy of the RTL, must fail
make directed-mbist-netlist BLOCK=nfb_top   # the SRAM-fault run on a top's final netlist (also nfb_top_nw)
make directed-mbist-fault             # the SRAM-fault run on RTL whose read compare is cut, which must fail
make directed-netlist BLOCK=nfb_top   # STATUS[3] with a stall in the clear's own cycle, on a top's final netlist (also nfb_top_nw)
make directed-stall-fault             # the same run on RTL in which the clear wins, which must fail there
make flat-timing FLAT_TOP=build/signoff/nfb_top_nw FLAT=build/flat/nfb_top_nw   # a top with the partition flat
make slack-classes GRADE=130          # slack by path class at each level, mode and corner
signoff run signoff/nfb_top_130.toml # the 130 MHz grade on the same layout (signoff/nfb_slice_130.toml first)
make budget-views BLOCK=nfb_top       # the partition's budget views that the top's repair reads
make trace-path BLOCK=nfb_top_nw STAGE=finish PINS="u_slice0/scan_in[1]" BUDGET_VIEWS=1
                                      # stage by stage trace of the worst path to a partition pin
make interface-paths BLOCK=nfb_top_nw STAGE=finish BUDGET_VIEWS=1   # each interface's longest wire and slack, every instance
make sram-energy LEVEL=nfb_top PERIOD=6.667   # power with the SRAMs priced by counted accesses, after make sram-counts
make preamble-equivalence             # the preamble builder, memory test idle, against 1.4's, register for register
make enable-equivalence               # release 1.3's unit enables against 1.2, memory test idle, 1.8's mends applied
make enable-equivalence-mend-fault    # the same for the two mended units with a fault in each mend, which must fail
make mbist-partition-power            # the partition's memory-test power for the tops' memory-test runs
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
python3 scripts/power_breakdown.py build/signoff/nfb_slice   # power by group, unit, SRAM and gate
make area-breakdown BLOCK=nfb_top STAGE=finish   # area by outline region and kind of cell
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, the area breakdowns, the port comparison, the
SRAM counts, the preamble builder's equivalence with 1.4's (and its run on a
bad input), and two checks with twins that must fail on a bad input in `tests/`. `docs` parses every
committed reStructuredText file and fails on any warning, such as a
misaligned table or a short title underline. `machine_paths` fails when a
committed file names a folder of the build machine, so records name results
relative to the checkout, the kit as `$PDK_ROOT/...` and its flow platform as
`$FLOW_HOME/...`. It also builds `nfb_top_nw` through detailed routing, with
its floorplan faults, its crossing check and `crossings_bad_input`, which
passes only if the crossing check fails on a trial with both arms' nets over
`u_slice2`. It also runs STATUS[3]'s stall-cycle run and the SRAM-fault run
on both tops' netlists, with their faults on the RTL, and bad inputs of the
budget view, the margin table and the port comparison. From a clean clone
with an empty `HOME` it passed 54 of 54 on `75ea08c` (release 1.8) in 52
minutes, with the release run sharing the machine; it adds
`directed_defects`, which runs the stopped-stream and `rst_n` runs on
1.7.1's RTL and passes only if each fails there (runs/release-1.8). Since
then it also runs `directed_mutants`, which has not yet run in CI from a
clean clone.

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
