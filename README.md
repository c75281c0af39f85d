# Nitratine-FB

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2 at 130 MHz. It builds the frequency-domain frames of
one 8 MHz C2 signal with a 4K FFT. The top level, `nfb_top`, holds four
instances of one hardened partition, `nfb_slice`, each of which builds one
data slice of up to 840 carriers through a BICM intake, FECFrame packetizer,
in-place time interleaver, frequency interleaver and mapper over five
512x32 SRAMs. The top places the slices and the scattered, continual and
preamble pilots on the 3,408-carrier raster, builds the preamble from L1
part 2 cells, merges everything into two carriers a cycle for the IFFT
neighbour, and holds the register port. The die is an L around the IFFT
neighbour.

**Release 1.4** is commit `fe4fb81`. It is an area recovery and a new base,
every mask rebuilt from the RTL. Both outlines are sized again to their
starting utilization, since release 1.3 had taken about a fifth of the cells
out of both levels: the partition is 1,300 x 875.1 um (1.3: 904 um high), its
synthesized cells, scan flops and SRAMs at 63.1% of its core at the
floorplan, and the top's strip is 246.94 um (1.3: 260 um), its placed cells
at 61.9% of the strip's free area. The L comes to 6.071 mm2 against 6.238
mm2, in a bounding box of 3,980 x 2,162.04 um. The function, the interface,
the pin order of both levels, the clocks, the modes and every target are
1.3's, and `ID` still reads 0x4E464202. Power stays within 3% of 1.3: the
chip draws 39.716 mW and each partition 7.534 mW on the bench's workload at
130 MHz (goals at most 41.0 and 7.70 mW).

- runs/area-01 breaks 1.3's area down by outline region and by kind of
  cell, with the cause of each kind that layout adds
  (`make area-breakdown`).
- runs/area-02 sizes the partition: 229 rows at 63.1%, every pin where 1.3
  had it.
- runs/area-03 sizes the strip to 62%, and finds the congestion over the
  pilot map's SRAM that the thinner strip brought (1,529 gcell edges over
  capacity, setup +0.076 ns routed), which three placement settings did not
  cure.
- runs/area-04 moves the pilot map's SRAM to the strip's east end, so that
  no through traffic crosses an SRAM's band: 16 edges over capacity, wire
  length 14% shorter, setup +0.991 ns at sign-off.
- runs/area-05 makes the routed ECO repair only what misses (326 hold
  buffers less in one build), and keeps the hold repair at the global
  routes, without which flat hold fell to +0.034 ns.

From a clean clone of `fe4fb81`, `make signoff RELEASE=1` built both levels
and signed them off with the release bars, and the project's own checks
passed (runs/release-1.4). Every figure below comes from that run unless the
table names another. What stays open is listed under "Open" below.

Earlier releases are built from their own commits: check one out in a clean
clone and run `make signoff RELEASE=1`. Release 1.3 is `8733ed3`, release
1.2 is `d911020` (release 1.1 with `STATUS[3]` STALL_SEEN and revision 0x02
made on metal, runs/eco-1.2; its make file rebuilds 1.1 from history first),
release 1.1 is `bc0be4e` and release 1.0 is `8bfaf72`. The testbench is
locked as 1.2 has it, and sign-off's `lock` check compares it: it passes on
`8733ed3` and `d911020`, and fails on `bc0be4e` and `8bfaf72`, whose benches
came before it (runs/release-1.3). No tag is kept; releases are named by
their commits.

Release 1.4 keeps what 1.1 to 1.3 brought: spare cells at about 2% of each
level's cell area within 150 um of all logic, the revision ties at 0x02,
`reg_clk`'s pin buffer, the top's `clk` pin buffer, the core reset's tree,
one set of Liberty files for the flow and sign-off, and base-layer digests in
the hand-off. The base of a metal-only change is now 1.4: the digests of
both levels and the flow that made 1.2 are in `doc/integration.rst`, section
Metal-only changes.

![The top level after routing: the strip with its three SRAMs along the
south edge, the pilot map's at the east end, u_slice1 to u_slice3 above it,
u_slice0 in the upper arm of the L, and the IFFT neighbour's notch to the
north-east](doc/images/nfb_top.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets since RTL freeze, the views' checksums) are in
`doc/acceptance.rst`.

## Targets and results

Run release-1.4, commit `fe4fb81`, unless named otherwise.

| target | limit | measured | run |
|---|---|---|---|
| starting utilization | 63% partition, 62% top, each within half a point | partition 63.1% of its core at the floorplan (SRAMs and scan flops counted); the top's strip 61.9% of its free area placed, 63.3% with the spares; 1.3: 61.0% and 56.5% | release-1.4 (floorplan summary, top floorplan check) |
| die area (goals of 1.4) | partition at most 1,137,630 um2, top's bounding box at most 8,604,920 um2 | 1,300 x 875.1 um = 1.138 mm2; L of 6.071 mm2 in 3,980 x 2,162.04 um = 8.605 mm2; 1.3: 1.175 mm2 and 6.238 mm2 | release-1.4 (sign-off's `goals`) |
| total area | estimate 6.4 mm2, at most 7 mm2 | L of 6.071 mm2 | release-1.4 (top floorplan check) |
| power on the workload at 130 MHz, typical corner | within 3% of 1.3: chip at most 41.0 mW, partition at most 7.70 mW; 1.3's goals of 93.7 and 19.0 mW | chip 39.716 mW, partition 7.534 mW; 1.3: 39.835 and 7.478 mW | release-1.4 (sign-off's `goals`) |
| energy of one data symbol, power times 1,712 cycles | recorded, not bounded | chip 523.0 nJ, partition 99.2 nJ; 1.3: 524.6 and 98.5 nJ | release-1.4 |
| main clock `clk` at the slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, setup slack at least +0.10 ns | partition +0.476 ns, top +0.991 ns, flat across both levels +0.477 ns | release-1.4 |
| hold at the fast corner, 50 ps uncertainty | slack >= 0, flat at least +0.05 ns | partition +0.121 ns, top +0.069 ns, flat +0.069 ns (`g_stream[3].u_slice_skid.spare_cell[4]` into `u_regs.cfg_captured[28]`) | release-1.4 |
| register-port clock `reg_clk`, 25 MHz, asynchronous | slack >= 0 | setup +19.992 ns (from `reg_req`), hold +0.080 ns (`reg_addr[8]`) | release-1.4 (top, sign-off's timing tables) |
| scan shift mode, 25 MHz | slack >= 0 | setup: partition +6.330 ns, top +1.236 ns, flat +1.237 ns; hold as in func | release-1.4 |
| port delays: BICM inputs 3.4 ns, IFFT outputs 2.7 ns, register port 18 ns | slack >= 0 | BICM +0.991 ns (`bicm_l1_cell`), IFFT +2.969 ns (`ifft_iq`), register port +19.992 ns in, +21.165 ns out | release-1.4 (top, func at slow) |
| partition port budgets in all four instances, late and early, every mode and corner | inputs in 0.3 to 6.192 ns, outputs within 1.5 ns | 384 of 384 comparisons met; earliest input 0.416 ns (`scan_in`, `u_slice2`) | release-1.4, `doc/acceptance/flat_timing.txt` |
| symbol time at P = 2 | at most 3,408 / 2 + 16 = 1,720 cycles | 1,712 cycles | release-1.4 (bench `workload`) |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 at worst over the runs | release-1.4 (bench) |
| static IR drop, per rail | 2.5% a rail: 1.5% partition, 1.0% top | partition VDD 0.03%, VSS 0.03%; top VDD 0.07%, VSS 0.07% | release-1.4 |
| channels between partitions | at most 40 um | 40 um | release-1.4 (top floorplan check) |
| cells, against the plan (`doc/plan.rst`, Measured sizes) | 13,113 per partition and 10,192 in the top after synthesis | 13,113 and 10,192 after synthesis; 16,494 and 15,957 placed, 81,933 in all | release-1.4 |
| top `clk` pin capacitance | 28 fF or below | 10.0 fF (slow Liberty) | release-1.4 (hand-off) |
| worst setup path of the top, not on the reset | a path between registers | a BICM input, `bicm_l1_cell[15]` into `u_preamble.port_count[11]`, +0.991 ns; between registers +1.21 ns; core reset recovery +3.904 ns | release-1.4 (see Open) |
| spare cells | about 2% of the placed cell area, a group within 150 um of all logic | 46 and 48 groups, 2.1% and 2.2%; farthest logic 110.5 and 135.3 um | release-1.4 (spare checks) |
| scan | 4 chains a partition, 4 + 1 in the top, 21 at the pins | all 21 shift through the final netlists | release-1.4 (scan checks) |
| DRC, LVS and antennas, both levels | no marker | clean; the stricter antenna deck on the top: 0 violations | release-1.4, runs/antenna-03 |
| mutants at a release (the design's own bench) | 26 of 30 general, 14 of 20 control | partition 27 and 18, top 27 and 18 | release-1.4 |
| function at the ports | release 1.2's | every port of the top and of each partition, every clock edge of the 15 bench runs, equal to 1.2's RTL from the first reset | release-1.4 (`make port-compare`) |

## Closed and open

Closed in this release: the area recovery, with both outlines at their
starting utilization and the L at 6.071 mm2 against 6.238 mm2, every target
and 1.3's power kept; the breakdown of 1.3's area that found the causes
(runs/area-01) and a record of each step (area-02 to -05); the pilot map's
SRAM at the strip's east end, which cured the congestion of the thinner
strip; the routed ECO that repairs only what misses; sign-off of both levels
with the release bars, its goals included, and the project's own checks.

Open, with figure and cause:

- The top's worst setup path is now an input, `bicm_l1_cell[15]` into
  `u_preamble.port_count[11]` at +0.991 ns, within its 3.4 ns budget; the
  worst path between registers has +1.21 ns and the core reset's recovery
  +3.904 ns, so the reset does not set the worst slack, but no path between
  registers does either. The input crosses the strip from the BICM pins on
  the west edge to the preamble builder east of its SRAMs, and a hold buffer
  of the input's skid registers stands on its trunk. 1.3's worst path was
  between registers (+0.625 ns).
- Most hold buffers of the top (166 of 366) pad the BICM edge skids'
  inputs, and those paths meet hold by far in the routed layout
  (+0.34 ns): the global routes' estimate puts the clock at the skid
  registers 0.19 ns late. Without that stage's hold repair flat hold falls
  to +0.034 ns, so it stays (runs/area-05).
- The SRAM measures of the power plan are not built: writing both cells of
  a partition word at once, reading a word once for its two cells, and the
  pilot map's word read once. They would save about 5 mW of the chip by
  counted accesses but about 1.3 mW of sign-off's figure, which weighs the
  SRAMs' access energies by independent pin duties, and they change the
  interleavers' bank timing (`doc/plan.rst`, section Power, P5).
- The enables that hold a register while its valid is low rest on every
  reader taking it only with that valid. The port comparison shows this in
  the 15 bench runs; a sequential proof of 1.2's RTL against the 1.3
  netlist ended without an answer, so no proof covers other inputs.
- The partition's 24 configuration capture registers stay on the free
  clock: their only enable is `cfg_sel`, which arrives 6.2 ns into the
  cycle.
- The project's equivalence check of the partition takes its clock gates
  as the enables that they stand for (its job is in `tools/`), since with
  the gates read as cells the checker's guard against clock pulses gave no
  answer in 1.3. Sign-off's own equivalence and RTL checks passed on both
  levels.
- No run reaches a stall in exactly the clock cycle of a write of 1 to
  `STATUS[3]`; the bench cannot see that cycle (`doc/design_review.rst`,
  CR-1).
- The mutant survivors are those of 1.2 and 1.3: bit 13 of the
  short-symbol counter needs 8,192 short symbols, which the partition's own
  testbench covers in a run longer than sign-off allows, and the others
  change nothing that the top-level testbench can see
  (`doc/design_review.rst`). The bench is locked, so no run was added.
- The partition's flow slack reads below sign-off's on its worst path,
  because the flow picks the register that stands for the mean clock
  arrival with slow and fast loaded together.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (its notes in
  `runs/excerpts/release-1.4-slice.txt` and `release-1.4-top.txt`).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.4 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make port-compare                     # every port, every edge of every bench run, against 1.2's RTL
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make directed                         # the directed runs of STATUS[3] and the revision
make flat-timing                      # both levels flat, every mode and corner
make slack-classes GRADE=130          # slack by path class at each level, mode and corner
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
python3 scripts/power_breakdown.py build/signoff/nfb_slice   # power by group, unit, SRAM and gate
make area-breakdown BLOCK=nfb_top STAGE=finish   # area by outline region and kind of cell
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, the area breakdowns, the port comparison and
the SRAM counts; it passed 25 of 25 from a clean clone of `c26a306` with an
empty `HOME`, in 10 minutes (runs/release-1.4). Two checks came after that
run, each with a twin that must fail on a bad input in `tests/`. `docs`
parses every committed reStructuredText file and fails on any warning, such
as a misaligned table or a short title underline. `machine_paths` fails when
a committed file names a folder of the build machine, so records must name
results relative to the checkout, the kit as `$PDK_ROOT/...` and its flow
platform as `$FLOW_HOME/...`.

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
