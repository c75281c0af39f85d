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

**Release 1.7.1** is commit `461f705`: release 1.7 (`8d6e35f`) with the
preamble builder's proof against release 1.4 mended, which had failed in CI
on 1.7; its RTL, constraints, flow and sign-off configurations are 1.7's.
From a clean clone of `461f705`, `make signoff RELEASE=1` built the
partition, `nfb_top` and `nfb_top_nw` in 82 minutes. Sign-off gave SIGNOFF
PASS with the release bars at all three levels at 6.667 ns, goals included,
and again with each level's 130 MHz configuration; the memory-test power
and drop runs passed at every level, and the project's own checks passed
all 34 (runs/release-1.7.1). Each level's sign-off report equals 1.7's
field by field but for paths and the bench's wall time, and the base-layer
digests are equal, so the figures below, from run release-1.7 (`8d6e35f`),
hold for 1.7.1. CI from a clean clone of `461f705` passed 53 of 53. Records,
notes and this README are in the commits after it; those commits also
change the enable proofs' harness (runs/verify-05), which `make signoff`
does not read.

What 1.7 brought:

- The memory test (runs/mbist-01, mbist-02, release-1.7): the controller
  `nfb_mbist` as `u_mbist` in the partition and in the top, the SRAM
  wrappers with the BIST port, the macros' select rule as an assertion in
  each wrapper, the start refused after traffic, fail injection by macro,
  bit, row and element, and the test window's lock-out of the ports.
  `ID` is 0x4E464203 (revision 0x03) and the slice ID 0x5C02.
- The testbench tests it inside its twelve runs, and a directed run plants
  faults in the SRAM model (`make directed`, and on both tops' final
  netlists). The reference model gives every test's status, cycle count and
  first failure.
- Outlines derived again from 1.7's netlists (review row MT-1): the
  partition 1,300 x 900.09 um, `nfb_top` 3,980 x 2,196.06 um, `nfb_top_nw`
  2,640 x 3,295.64 um. The derivative's starting utilization, listed in
  1.6.1, is met at 61.7%.
- Each level has a memory-test sign-off configuration
  (`signoff/LEVEL_mbist.toml`) whose workload is the test, for its power and
  static drop.
- Flow fixes that 1.7's layouts needed: both clock pins of every SRAM on the
  SRAM branch, the partition's port nets held to their buffers, the top's
  constant nets tied again in groups, and the ECO's port hold margin kept to
  ports captured on `clk`.
- `make port-compare` compares every port at every edge with release
  1.6.1's RTL on 1.6.1's benches, the IDs aside.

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
clone and run `make signoff RELEASE=1`. Release 1.7 is `8d6e35f`, 1.6.1 is `5e4d3bf`, 1.6 is
`d5e6c4d`, 1.5 is `ccd2b64`, 1.4 is
`fe4fb81`, 1.3 is `8733ed3`, 1.2 is `d911020` (release 1.1 with `STATUS[3]`
STALL_SEEN and revision 0x02 made on metal, runs/eco-1.2; its make file
rebuilds 1.1 from history first), 1.1 is `bc0be4e` and 1.0 is `8bfaf72`.
Sign-off's `lock` check compares a checkout with today's locked limits, which
now include `nfb_top_nw.limits.toml`. No commit before 1.6 holds that file,
so `lock` fails on every earlier release, 1.5 included, as it failed before
on `bc0be4e` and `8bfaf72`, whose benches came before the lock; the rest of
their sign-off is unchanged. No tag is kept; releases are named by their
commits.

Release 1.7 keeps in both tops what 1.1 to 1.6.1 brought: spare cells at about
2% of the cell area within 150 um of all logic, the revision ties (now at
0x03, this base's revision),
`reg_clk`'s pin buffer, the `clk` pin buffer, the core reset's tree, one set
of Liberty files for the flow and sign-off, 21 scan chains that shift
through the final netlists, the budget views, the 130 MHz configurations and
base-layer digests in the hand-off. Release 1.7 is a new base, and the base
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

Run release-1.7, commit `8d6e35f`, unless named otherwise; release-1.7.1
(`461f705`) reproduced every sign-off figure. The three
columns are the partition `nfb_slice`, the first product `nfb_top` and the
second product `nfb_top_nw`; flat figures time a top with the partition's
netlist in all four instances. "130 MHz" names each level's whole sign-off
run with its `_130` configuration, and "memory test" each level's
`_mbist` run, in the same release run.

| target | limit | `nfb_slice` | `nfb_top` | `nfb_top_nw` |
|---|---|---|---|---|
| setup at slow, 6.667 ns, 5% OCV, 230 ps uncertainty | at least +0.05 ns at each level and flat | +0.514 | +0.449, flat +0.510 | +0.191 (an L1 buffer's enable), flat +0.193 |
| hold at fast, 50 ps uncertainty | at least 0, flat at least +0.05 ns | +0.109 | +0.057, flat +0.056 | +0.055, flat +0.054 |
| the 130 MHz grade, same layout | slack at least 0 | +0.514 / +0.109 | +1.474 / +0.057 | +1.216 / +0.055 |
| partition budgets in all four instances, every mode and corner | inputs 0.3 to 5.167 ns, outputs within 1.5 ns | | 402 of 402 | 402 of 402 |
| energy of one data symbol, 1,712 cycles | at most 104.2 / 549.2 nJ at both grades | 96.1 nJ; 100.2 at 130 MHz | 520.0 nJ; 541.9 at 130 MHz | 509.5 nJ; 531.7 at 130 MHz |
| power on the workload, typical, the chip by one sign-off print | 19.0 / 93.7 mW | 8.421 mW; 7.609 at 130 MHz | 45.560 mW; 41.152 at 130 MHz | 44.639 mW; 40.375 at 130 MHz |
| memory test: cycles, power at 150 MHz, static drop | drop within 1.5% (partition) and 1.0% (top) | 11,268; 32.646 mW, VDD 0.048% / VSS 0.043% | 11,268; 172.185 mW, VDD 0.104% / VSS 0.113% | 11,268; 170.023 mW, VDD 0.088% / VSS 0.095% |
| starting utilization | 63% partition, 62% strip, within half a point | 63.1% at the floorplan | 62.4% at placement | 61.7% at placement |
| die area | partition 1,175,200 um2; `nfb_top` box 8,771,920 um2; `nfb_top_nw` box 2,640 x at most 3,322.7 um and L at most 7 mm2; the project's goals from 1.7's outlines | 1,300 x 900.09 um | L 6.206 mm2 in 3,980 x 2,196.06 um | L 6.166 mm2 in 2,640 x 3,295.64 um |
| hold cells | `nfb_top` at most 95, `nfb_top_nw` at most 207 (1.6) | | 87 | 165 |
| clock trees at slow | port registers near the mean; SRAM lead on both clock pins | latency 1.810, skew 0.140 ns; lead 1.33 ns at `A_CLK` and `A_BIST_CLK` | latency 3.553, skew 0.203 ns; lead 1.87 ns at both pins | latency 3.353, skew 0.272 ns; lead 1.83 ns at both pins |
| static IR drop per rail, workload | 1.5% partition, 1.0% top | VDD 0.028%, VSS 0.042% | VDD 0.079%, VSS 0.069% | VDD 0.074%, VSS 0.074% |
| channels | at most 40 um | | 40 um | 40 um |
| crossings over partitions on TopMetal1 | at most 175 of 207 wires between straps | | | 97, 113 and 101 nets over `u_slice1` to `u_slice3` |
| spare cells | about 2%, within 150 um of all logic | 46 groups, 1.97% | 54 groups, 2.34% | 49 groups, 2.07% |
| `clk` pin capacitance | at most 28 fF | | 9.1 fF | 9.6 fF |
| scan | 4 chains a partition, 21 at the top's pins | shift through the final netlist | all 21 shift | all 21 shift |
| DRC, LVS, antennas | no marker | clean | clean; stricter antenna deck 0 violations | clean; stricter antenna deck 0 violations |
| mutants and coverage, the design's bench | 26 of 30, 14 of 20; 90% | 27 and 18; lines 99.4%, branches 98.6% | 27 and 17 | 27 and 17 |
| symbol time, request latency | at most 1,720 and 11 cycles | | 1,712 and 8 (10 at worst) | 1,712 and 8 (10 at worst) |
| base-layer digest | a new base | `7635b892...` | `b0ccbb7b...` in the hand-off | `888e29d2...` in the hand-off |

## Closed and open

Closed in releases 1.7 and 1.7.1:

1. The memory test of all 23 SRAMs: specified (`doc/interface.rst`),
   planned (`doc/plan.rst`, section Memory test), modelled, built and
   tested. The sign-off bench runs a good-memory test of all five
   controllers with its status and exact cycle count, refused starts after
   traffic, the lock-out and the resets in mid-test, and fail injection on
   every macro in up, down and mask elements. A directed run plants stuck
   bits, transitions, aliased rows and mask bits stuck at 0 and 1 in the
   SRAM model and finds each with its macro, row and element, on the RTL
   and on both tops' final netlists; with the compare cut it fails.
2. The review rows MT-1 to MT-5 (`doc/design_review.rst`).
3. The outlines, derived again at 63% and 62% from 1.7's synthesis, with
   the project's area goals following them (runs/mbist-01). The
   derivative's starting utilization, open in 1.6.1, is met.
4. The SRAM lead on both clock pins of every macro (runs/mbist-02) and the
   bound on `A_BIST_EN`, one period less the lead, with its reason.
5. The memory test's power and static drop at each level from its own
   sign-off configuration, and from the counted-access pricing of the
   SRAMs (runs/release-1.7).
6. After 1.7 (release 1.7.1, no change to the RTL or the layouts): the
   preamble builder's proof against release 1.4, which failed in CI on
   `8d6e35f`, now compares 1.7's builder with the memory test idle and scan
   off, each side with its own SRAM wrappers (2,883 signals proved), and
   `preamble_equivalence_fault` sees it fail with the functional port held.
   Release 1.3's enable proofs against 1.2 run again on 1.7 with the test
   idle: all 15 units of `make enable-equivalence` and the partition's 7
   units and 3 reader steps pass (runs/verify-05).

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
- The workload's power rose 2.4% at `nfb_top` (45.560 mW against 1.6.1's
  44.491 mW): the controllers draw 0.009 mW each behind their gates, and
  the rest comes with the taller partition and the top's longer wires
  (2.04 m against 1.67 m; the capture registers' 192 outputs now also reach
  the compare logic, 98 mm). Both stay within 1.6's goals.
- The second BICM skid before each partition stands at the strip's west
  end, beside the first (runs/nw-06, four attempts).
- The budget views leave the inputs' and outputs' early budgets to other
  means and read late inputs 0.14 to 0.2 ns pessimistic (runs/nw-05).
- The tops' trees give SRAM leads of 1.87 ns (`nfb_top`) and 1.83 ns
  (`nfb_top_nw`) against the plan's 1.8 ns at most; `A_BIST_EN`'s bound
  takes 2.5 ns in both tops.
- Two steps of release 1.3's partition proof against 1.2 are not held on
  1.7 (`make enable-equivalence-slice`: units 7 of 7, steps 3 of 5): the
  slice memory's shell and box still have 1.6.1's ports, and the
  partition's own step would have to leave the memory-test registers out of
  the access stream, since a register write starts the test. Neither was
  built, so `make enable-equivalence-slice-fault` fails too (runs/verify-05).
  `make port-compare` stands for the partition against 1.6.1.
- The partition's enable proof rests on its stated assumptions
  (runs/verify-04); the top's spare check floor is 46 groups; the SRAM
  measures of the power plan (P5) are not built; the partition's 24
  configuration capture registers stay on the free clock; the project's
  equivalence check takes clock gates as their enables; STATUS[3]'s netlist
  runs take the clear cycle from the RTL run; the partition's flow reads
  its global routes 0.6 to 0.8 ns pessimistic on the lane queue's loop; the
  shortest period was measured on 1.6's layouts only.
- Clock skew at slow is 0.203 ns at `nfb_top` and 0.272 ns at
  `nfb_top_nw` (1.6.1: 0.156 and 0.144 ns), within sign-off's clock check;
  the plan expected about 0.15 ns.
- Mutant survivors: among them the controller's `compare_element >= 6`
  turned to 7, which no port can show, since element 6 makes no read; the
  others are in logic that 1.6.1 had.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (runs/excerpts/release-1.7-*.txt).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.7 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make finish BLOCK=nfb_top_nw          # the second product, from nfb_top's netlist
make check-crossings BLOCK=nfb_top_nw STAGE=finish   # nets over each partition against its straps' tracks
make route-trial BLOCK=nfb_top_nw     # global and detailed routing trial of the placement
make floorplan-faults BLOCK=nfb_top_nw STAGE=place  # the floorplan check on six deliberate faults
make enable-equivalence-slice         # release 1.3's partition enables against 1.2 (two steps not held on 1.7, see Closed and open)
make port-compare                     # every port, every edge of 1.6.1's bench runs, against 1.6.1's RTL
make port-compare-fault               # the same on RTL whose BICM skid holds ready a cycle longer, which must fail
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make sram-counts SRAM_COUNT_RUN=reset_reg SRAM_COUNT_WINDOW="mbist_start_ns mbist_end_ns" PERIOD=6.667
                                      # the same over the memory test's window
make directed                         # the directed runs of STATUS[3], the revision and the SRAM faults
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
make enable-equivalence               # release 1.3's unit enables against 1.2, memory test idle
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
with an empty `HOME` it passed 53 of 53 on `461f705` in 22.5 minutes (two
proof runs shared the machine) and 53 of 53 on `bc53864` in 20 minutes; on
`8d6e35f` it had passed 51 of 52, with `preamble_equivalence` failing
(runs/release-1.7.1).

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
