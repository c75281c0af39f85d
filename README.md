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
same partition, release 1.5's, bit for bit in its base layers.

**Release 1.6.1** is commit `5e4d3bf`. From a clean clone of it,
`make signoff RELEASE=1` built the partition, `nfb_top` and `nfb_top_nw` in
62 minutes. Sign-off gave SIGNOFF PASS with the release bars at all three
levels at 6.667 ns, goals included, and again at all three levels with each
level's 130 MHz configuration. The project's own checks passed
all 23 (runs/release-1.6.1). Flat timing meets all 402 partition budget
comparisons in both tops, in every mode and corner, and flat hold is at
least +0.05 ns in both. One target is missed and listed: the derivative's
starting utilization, 61.46% against 61.5 to 62.5% (Closed and open). The function, interface, testbench (locked as 1.2
has it), `ID` 0x4E464202 and revision 0x02 are 1.5's, and the partition's
base-layer digest is 1.5's (`09e3e00e...`). Every figure below comes from
that run unless the table names another; records, notes and this README
are in the commits after it.

What 1.6.1 brought:

- runs/nw-04: the derivative's two `scan_in` misses traced. Each arm leg
  starts at a scan port, whose tester share leaves the leg 2.34 ns; it ran
  5.9 mm through a buffer that the first placement had left at the strip's
  west end. Crossing nets now lose those buffers before their waypoints go
  in, and the scan ports' nets run straight below their pins: the leg is
  3.0 mm and 1.29 ns.
- runs/nw-05: both tops' repair reads budget views of the partition, in
  which every input's setup check is the late port budget and every
  output's delay at slow the late one (`make budget-views`; plan, section
  Port budgets). On 1.6's derivative the views show the two misses as
  violations. The input ports' hold margin in the ECO is measured from the
  difference between the top's mean clock arrival and that of all
  registers, which set the derivative's flat hold of +0.045 ns.
- runs/nw-06: the second BICM skid before each partition was tried in the
  channel below the partition's pins, and does not hold its place there;
  the item stays open.
- Each level has a 130 MHz sign-off configuration (`signoff/*_130.toml`),
  so the partition's 130 MHz run passes whole and the top's `levels` and
  `power` checks count the partitions from it: the chip power at 130 MHz is
  one sign-off print.
- `make directed` and `make directed-netlist` run STATUS[3] with a stall in
  exactly the clear's `clk` cycle, on the RTL and on both tops' final
  netlists (review row CR-1).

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

Release 1.6.1 keeps in both tops what 1.1 to 1.6 brought: spare cells at about
2% of the cell area within 150 um of all logic, the revision ties at 0x02,
`reg_clk`'s pin buffer, the `clk` pin buffer, the core reset's tree, one set
of Liberty files for the flow and sign-off, 21 scan chains that shift
through the final netlists, and base-layer digests in the hand-off. The base
of a metal-only change is 1.6.1: the digests and the flow that made 1.2 are in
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

Run release-1.6.1, commit `5e4d3bf`, unless named otherwise. The
three columns are the partition `nfb_slice` (release 1.5's, unchanged), the
first product `nfb_top` and the second product `nfb_top_nw`; flat figures
time a top with the partition's netlist in all four instances. "130 MHz"
names each level's whole sign-off run with its `_130` configuration, in the
same release run.

| target | limit | `nfb_slice` | `nfb_top` | `nfb_top_nw` |
|---|---|---|---|---|
| setup at slow, 6.667 ns, 5% OCV, 230 ps uncertainty | at least +0.05 ns at each level and flat | +0.470 (input budget at its pins) | +0.640, flat +0.563 (the partition's SRAM read) | +0.605, flat +0.563 (the partition's SRAM read) |
| hold at fast, 50 ps uncertainty | at least 0, flat at least +0.05 ns | +0.111 | +0.053, flat +0.053 (`u_preamble.queue_write[5]` into `u_regs.cfg_captured[3]`) | +0.093, flat +0.057 (input `bicm_cell[23]` into its edge skid) |
| the 130 MHz grade, same layout | slack at least 0 | +0.470 / +0.111 | +1.665 / +0.053 | +1.630 / +0.093 |
| partition budgets in all four instances, every mode and corner | inputs 0.3 to 5.167 ns, outputs within 1.5 ns | | 402 of 402; latest input 4.686 ns, earliest 0.370 ns | 402 of 402; latest input 4.607 ns, earliest 0.307 ns |
| energy of one data symbol, 1,712 cycles | at most 104.2 / 549.2 nJ at both grades | 94.6 nJ; 98.6 at 130 MHz | 507.8 nJ; 529.2 at 130 MHz | 503.0 nJ; 524.8 at 130 MHz |
| power on the workload, typical, the chip by one sign-off print | 19.0 / 93.7 mW | 8.288 mW; 7.489 at 130 MHz | 44.491 mW; 40.186 at 130 MHz | 44.071 mW; 39.849 at 130 MHz |
| starting utilization | 63% partition, 62% strip, within half a point | 63.1% at the floorplan | 62.1% at placement | 61.46% at placement: missed, listed (under Closed and open) |
| die area | partition 1,137,630 um2; `nfb_top` box 8,604,920 um2; `nfb_top_nw` box 2,640 x at most 3,322.7 um (8,771,920 um2) and L at most 7 mm2 | 1,300 x 875.1 um | L 6.071 mm2 in 3,980 x 2,162.04 um | L 6.066 mm2 in 2,640 x 3,257.84 um (8,600,698 um2) |
| hold cells | `nfb_top` at most 95, `nfb_top_nw` at most 207 (1.6) | | 91 | 184 |
| clock trees at slow | port registers near the mean | latency 1.818, skew 0.110 ns | latency 3.164, skew 0.156 ns; SRAM lead 1.93 ns | latency 3.371, skew 0.144 ns; SRAM lead 1.93 ns |
| static IR drop per rail | 1.5% partition, 1.0% top | VDD 0.027%, VSS 0.029% | VDD 0.067%, VSS 0.070% | VDD 0.093%, VSS 0.093% |
| channels | at most 40 um | | 40 um | 40 um |
| crossings over partitions on TopMetal1 | at most 175 of 207 wires between straps | | | 99, 109 and 103 nets over `u_slice1` to `u_slice3` |
| spare cells | about 2%, within 150 um of all logic | 46 groups, 2.08% | 48 groups, 2.24% | 49 groups, 2.15% |
| `clk` pin capacitance | at most 28 fF | | 9.5 fF | 10.3 fF |
| scan | 4 chains a partition, 21 at the top's pins | shift through the final netlist | all 21 shift | all 21 shift |
| DRC, LVS, antennas | no marker | clean | clean; stricter antenna deck 0 violations | clean; stricter antenna deck 0 violations |
| mutants, locked bench | 26 of 30, 14 of 20 | 27 and 18 | 27 and 18 | 27 and 18 |
| symbol time, request latency | at most 1,720 and 11 cycles | | 1,712 and 8 (10 at worst) | 1,712 and 8 (10 at worst) |
| base-layer digest | the partition as 1.5 | `09e3e00e...`, equal to 1.5's | `55c789bc...` in the hand-off | `d3eb3d22...` in the hand-off |

## Closed and open

Closed in this release, both tops signed off again from a clean clone with
the partition unchanged:

1. The derivative's partition budgets: met in all four instances. Flat
   timing of both tops meets all 402 comparisons in every mode and corner;
   the arm's latest `scan_in` arrives 4.489 ns after its mean (1.6:
   5.229 ns). Each arm `scan_in` leg starts at a scan port, whose tester
   share leaves it 2.34 ns, and it ran 5.9 mm round a buffer that the first
   placement left at the strip's west end. It is now 3.0 mm and 1.29 ns
   (runs/nw-04; the plan's wire table gives every interface's measured
   length to every instance).
2. The top's repair sees the budgets: both tops' flows read budget views of
   the partition, with every input's setup check at its late budget and
   every output's delay at slow at its late budget (runs/nw-05; plan,
   section Port budgets). On 1.6's derivative they show the two misses at
   -0.261 and -0.216 ns, where the timing view gave +0.474 and +0.465 ns.
3. Flat hold: +0.053 ns at `nfb_top` and +0.057 ns at `nfb_top_nw`. The
   1.6 figure (+0.045 ns) was set by the input port `bicm_cell[36]` into
   its edge skid: ports' delays count from the mean of all registers, which
   lies before the top's own mean, and the ECO now measures that difference
   instead of assuming 50 ps. Hold cells are 91 and 184 (1.6: 95 and 207).
4. 130 MHz chip power: each level's 130 MHz configuration passes whole, and
   the top's `levels` and `power` checks count the partitions from the
   partition's 130 MHz run. Sign-off prints the chip power at 130 MHz:
   40.186 mW for `nfb_top` and 39.849 mW for `nfb_top_nw` (1.6's sum of
   prints: 39.839 and 39.941 mW).
5. STATUS[3] with a stall in exactly the clock cycle of its clear:
   `stall_cycle` in `make directed` sweeps one- and two-cycle stall windows
   across the clear, on the RTL and on both tops' final netlists, and fails
   on RTL in which the clear wins (review row CR-1).
6. The records of 1.6: the derivative's flat budget comparisons corrected
   to 400 of 402, the sign of `nfb_top`'s slack at 6.11 ns, and each top's
   flat hold path named (runs/release-1.6).

Open, with figure and cause:

- The derivative's starting utilization is 61.46% at placement, 0.04 point
  under the window of 61.5 to 62.5%. Taking the first placement's stray
  buffers off the crossing nets (runs/nw-04) took 1,892 um2 of cells out of
  the strip (1.6: 61.82%). A strip one row lower would stand at 62.65%, so
  no strip height on the row grid meets the window with this logic. The
  floorplan check at placement lists the item as open from
  `signoff/pending` (CI's `floorplan_pending_bad_input` shows it failing
  without the list). The release run checks the floorplan at the finished
  stage, where utilization is a note, so it did not meet the miss; CI did.
- The second BICM skid before each partition stands at the strip's west
  end, beside the first. Placed in the channel below an arm partition's
  pins, it did not hold its place: the channel's rows beside the halos are
  taken by the pin repeaters, waypoints and length repeaters, the legalizer
  moved 23 of the lower arm's 35 skid registers up to 520 um away, and the
  best of four attempts ended placement at -5.74 ns (runs/nw-06). The long
  leg from the skid to the arm stays within budget: the latest arm input is
  `u_slice3`'s `cfg_in` at 4.607 ns of 5.167 ns.
- The budget views leave two budgets to other means: the inputs' early
  budget to the early-input passes, and the outputs' early budget to the
  partition's own sign-off. Held in the views as well, they added 10 and
  86 hold cells at `nfb_top` (runs/nw-05). The views count from the clock
  pin's early arrival and read the late inputs 0.14 to 0.2 ns pessimistic
  against flat timing.
- The derivative asks an SRAM lead of 1.8 ns and gets 1.93 ns: the delay
  buffers on the SRAM branch stop at eight.
- The partition's enable proof rests on its stated assumptions; with
  `scan_mode` free or a one-edge core reset the checker finds a difference
  at `cell_iq` while `cell_valid` is low (runs/verify-04).
- The top's spare check floor is 46 groups, the share and the reach
  unchanged.
- The partition's SRAM lead lengthens every register's clock, and the
  top's tree balances it: the chip's clock latency is 3.164 ns at slow.
- The SRAM measures of the power plan are not built (`doc/plan.rst`,
  section Power, P5).
- The partition's 24 configuration capture registers stay on the free
  clock: their only enable is `cfg_sel`, which arrives late in the cycle.
- The project's equivalence check of the partition takes its clock gates as
  the enables that they stand for (its job is in `tools/`); sign-off's own
  equivalence and RTL checks passed on every level.
- STATUS[3]'s netlist runs take the clear cycle from the RTL run and have no
  delays, and the flag after `OUT_STALLS` saturates is not run
  (`doc/design_review.rst`, CR-1).
- The mutant survivors are those of 1.2 to 1.6; the bench is locked, so no
  run was added (`doc/design_review.rst`).
- The partition's flow reads its global routes 0.6 to 0.8 ns pessimistic on
  the lane queue's loop, which routes at +0.701 ns (runs/speed-02).
- The shortest period was measured on 1.6's layouts (6.11 ns,
  runs/release-1.6) and not again on 1.6.1's.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (runs/excerpts/release-1.6.1-*.txt).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.6.1 from a clean checkout, signed off with the release bars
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
signoff run signoff/nfb_top_130.toml # the 130 MHz grade on the same layout (signoff/nfb_slice_130.toml first)
make budget-views BLOCK=nfb_top       # the partition's budget views that the top's repair reads
make trace-path BLOCK=nfb_top_nw STAGE=finish PINS="u_slice0/scan_in[1]" BUDGET_VIEWS=1
                                      # stage by stage trace of the worst path to a partition pin
make interface-paths BLOCK=nfb_top_nw STAGE=finish BUDGET_VIEWS=1   # each interface's longest wire and slack, every instance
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
`u_slice2`. It also runs STATUS[3]'s stall-cycle run on both tops' netlists
and its fault, and bad inputs of the budget view, the margin table and the
floorplan check's list of open items. From a clean clone of `bd1c5aa` with
an empty `HOME` it passed 49 of 49 in 14 minutes; on `284ed0b` it had
failed one, the derivative's floorplan check at placement, which found the
utilization miss now listed.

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
