# Talca-WFS

Talca-WFS is the pyramid wavefront-sensor slope, optical-gain and modal-reconstruction
engine of an adaptive-optics real-time controller, hardened as an ASAP7 macro for a
core clock of 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). Each instance turns a stream of
pixel quads into slopes, multiplies every slope into 256 modal accumulators with eight
MACs per cycle against a 128-bit coefficient stream, and sends 256 compensated modal
values down a result chain at each frame's end. A gain estimator measures the optical
gain of up to eight dithered probe modes and rewrites the per-mode compensation between
frames. Eight instances abut in a row on the controller chip; the level talca_wfs_pair
holds two of them.

![talca_wfs, runs 16 to 18](runs/route_talca_wfs_units.png)

The routed block of run 16 (runs 17 and 18 give the same picture, byte for byte), cells coloured by unit and memories outlined:
coefficient banks along the north edge as two mirrored pairs, accumulator banks
and mode table to the east, the dot unit in the bank channels, the rest of the
logic in the southern band.

## State

The RTL was mended after the freeze for two defects (see RTL freeze). Run 18,
one `make signoff` of commit 91e810f from an empty build folder, gives SIGNOFF
PASS for talca_wfs and for talca_wfs_pair, with the block laid out as in runs
15b and 16, figure for figure. The project's checks pass apart from two, both
listed in signoff/pending: the router's whole-die check (markers of three
classes that the stock gcd does not show) and the outline check, which finds the
requirement's starting utilization of 54% missed (54.73%). Release 1.1 is
therefore not made (runs/release_1.1.rst).

## Targets and measured results

"signoff" is the full `signoff run` of a level in build/signoff/NAME, run 18
(runs/release_1.1.rst), both from `make signoff` of the clean build of 91e810f.
Runs 17 (1672440) and 16 (c39a2ad) gave the same figures, apart from the pair's
mutants in run 16. runs/signoff.csv holds
the recorded figures.

| target | specification | measured | where (commit, run) | state |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | +3.4 ps (all modes and corners; u_coef_buffer/sweep_data[23] to u_dot_unit/pair_carry[1][7]) | 91e810f, run 18, signoff | met |
| hold at SS, TT and FF | slack >= 0 | +3.8 ps at FF (ring_in_data[38]) | 91e810f, run 18, signoff | met |
| clock insertion from the corner pin | at most 350 ps at SS | 244.8 to 323.8 ps (clk_core, extracted) | 91e810f, run 18, check-clock | met |
| clock skew | at most 80 ps | 79.0 ps (check-clock), 73.3 ps (signoff) | 91e810f, run 18 | met |
| port registers near the mean arrival (signoff clocks) | within 47 ps | 19.4 ps (worst corner) | 91e810f, run 18, signoff | met |
| clock pin slew at TT (signoff clocks) | at most 60 ps | 35.6 ps | 91e810f, run 18, signoff | met |
| hold buffers | well under 1,000 | 741 (189 at placement, 469 at the tree, 83 at global route, none in the ECO stage) | 91e810f, run 18, flow logs | met |
| static IR drop, block | 0.5% | 0.366% (VDD 0.37%, VSS 0.36%) | 91e810f, run 18, signoff | met |
| slew, capacitance, fanout | within limits | pass | 91e810f, run 18, signoff electrical | met |
| routing, DRC, LVS, equivalence, crossings, gate-level simulation | clean | pass | 91e810f, run 18, signoff | met |
| router's whole-die check of the final block | no marker, or only classes that the kit's stock block shows | 506 markers, all made by the detailed route; 439 of three classes that the stock gcd shows too (its 5 markers), 67 of three classes that it does not (Lef58SpacingEndOfLine 32 and Min Width 18 on one net, Lef58EolKeepOut between nets 17) | 91e810f, run 18, check-route | open (signoff/pending) |
| ECO stage moves no clock wire | no clock net rerouted | 0 of 739 clock nets and no other net; the stage found nothing to swap (setup +3.4 ps, hold +2.9 ps in the flow's extraction) and added no cell; 286 s | 91e810f, run 18, 5_4_eco_wires.log | met |
| cells | about 39,000 planned, at most 78,000 | 38,665 synthesized, 39,802 placed | 91e810f, run 18, signoff | met |
| die area | at most 22,200 um2 | 22,176 um2 (169.344 x 130.950 um, the outline of the RTL freeze, stated), core 21,532 um2 | 91e810f, run 18, signoff goals | met |
| starting utilization | 54% (requirements) | 54.73% (11,783 um2 of cells and macros in the core of 21,532 um2); 54% derives 171.072 x 131.490 um, over the die goal | 91e810f, run 18, check-outline | missed (signoff/pending) |
| SLVT share | at most 25% of the cells | 0.33% (131 of 39,802) | 91e810f, run 18, check-slvt | met |
| power at TT, workload | recorded | 66.8 mW (memories 54.7 mW) | 91e810f, run 18, signoff | recorded |
| MACs per cycle, frame latency, pass-through | 7.99, 560 cycles, 3 cycles | 8.000, 282, 2 | 91e810f, run 18, signoff bench | met |
| bench, coverage, mutants, block | every run; 90%; 85% and 70% | 12 of 12 tests; 99.1% lines, 97.6% branches; 96.7% (29 of 30) and 100% | 91e810f, run 18, signoff | met |
| bench, coverage, mutants, pair | same bars | 12 of 12 tests; 99.4% lines, 97.8% branches; 93.3% (28 of 30) and 100% (20 of 20) | 91e810f, run 18, signoff | met |
| stream recovery and partial reset benches | every case | 3 of 3 and 3 of 3 | 91e810f, CI (make stream-recovery reset-partial) | met |
| pair port budgets (signoff slack) | slack >= 0 | setup +66.9 ps, hold +14.5 ps (res_out_value[21]) | 91e810f, run 18, signoff | met |
| pair sign-off, gate-level simulation | every run passes | 24 of 24, the block's RTL modelling each instance, with the bench's assertions checked from the end of the first reset (run 15b, before that change: 0 of 24) | 91e810f, run 18, signoff | met |
| two abutted instances, flat timing | slack >= 0 at SS and FF, both modes | whole pair +3.4 ps setup (inside one instance, the block's own path) and +7.5 ps hold (inside one instance); coefficient inputs at the port latency table's budget +36.6 ps; across the abutment +302.3 / +69.7 ps (pixel), +504.8 / +66.4 ps (result), +4,620.3 / +67.9 ps (ring) | 91e810f, run 18, flat-timing | met |
| static IR drop, pair, blocks' current counted | 2.5% | 1.41% VDD, 1.28% VSS (project check); signoff 0.123%, 133.9 mW | 91e810f, run 18, pair-ir and signoff | met |
| late and early Liberty views against the routed block | within 10 ps | setup 1.4, late clock-to-output 3.1, hold 1.4, early clock-to-output 2.8 ps at worst over SS, TT and FF; 1,624 figures of 406 ports a corner | 91e810f, run 18, liberty-check | met |

The early sign-off (`signoff run --early`) of both levels runs in CI on the stitched
database of talca_wfs and on the pair's synthesized netlist.

## Known weaknesses

- Each corner has a late view (write_timing_model) and an early view, whose
  clock-to-output tables are the routed block's early paths; a chip reads them
  with read_liberty -max and -min. The late view alone is up to 32.4 ps late on
  early clock-to-output at SS (run 12), because the block's early paths take the
  low end of each cell's pin capacitance range, which write_timing_model leaves
  out. Sign-off reads one file a corner, so the pair's sign-off reads the late
  view at SS, where hold through the block's outputs is then optimistic by up to
  that much, and the early view at TT and FF, where setup through them is
  optimistic by up to 26 ps. Flat timing of the pair covers setup at SS and hold
  at FF on the routed netlists (hold across the abutment at least +84.9 ps at FF,
  run 12); hold at SS with the early view is only printed by the pair flow.
- The views' clock-to-output tables run to 184 fF. At 92 and 184 fF the late
  view's tables are up to 24 ps shorter than the block's late path, and the
  early view's up to 13 ps longer than the late one. The Liberty check compares
  the unloaded port only. The row's ports drive a few fF.
- The router's whole-die check reads 506 markers on the final block that the
  route's own passes do not report (runs 15b to 18; runs/route_r14_eco_swaps.rst,
  runs/route_r13_markers_eco.rst). Sign-off's routing check and drc sample the die
  and pass. 67 of them are of three
  classes (rule, and one net or two) that the stock gcd does not show. Rerouting
  markers' nets with their neighbours free adds corner spacings between nets each
  time, so the route is kept as the router leaves it, and check-route fails.
- The ECO stage swaps cell flavours only and adds no cell (runs 14b to 18), so the
  block's hold margin is what the swaps leave. Its route of resized cells and
  hold buffers, with every other net held as special wires, moved no clock wire
  but left four corner-to-corner spacings under 20 nm between its nets and held
  ones (run 14a), which sign-off's drc (M2.S.6, M3.S.6) and routing check
  failed; the router does not keep that spacing against held wires. Marker
  rounds that free the neighbours add more of them (4, 12, 34 in the clean
  build), and the class rounds are left out for the same reason.
- Setup ends at +3.4 ps at SS and hold at +3.8 ps at FF in the block (run 18),
  and the clock skew at 79.0 ps in the project's check against a limit of 80 ps:
  the coefficient input registers are now the latest clk_core sinks (323.8 ps at
  SS). Hold inside a block read 4 to 6 ps worse in flat timing elsewhere, so the
  block's own hold margin covers less than that of a chip timing run that differs
  from sign-off's.
- The pair's port latency table is written from flat timing of the routed pair,
  and the pair's constraints read it, so a new block needs the pair built twice:
  run 15b's clean build read the table of run 14b (up to 17.6 ps off) and its pair
  was built again with the table of its own pair (commit 4d89e92), which runs 16
  to 18, the same layout, read in one build.
- Hold cells: the input ports hold 16 ps before the mean arrival to cover the chip
  tap's spread, so each input still needs 20 to 35 ps of delay at FF with its
  register one stage early. 460 of the 824 hold cells of run 11 were on input ports.
- Run 10c, the run of release 1.0, was not reproduced by any later build. Its tree
  database came from run 10b, and how that one database came to differ was not
  found. Two clean builds of f724c9c gave identical databases and figures.
- The three SPEF views are the same nominal extraction, because the kit has one set
  of extraction rules.
- The macros have typical Liberty views only; every timing figure through them is an
  estimate.
- The planned size is about 39,000 cells, corrected from the requirement's 50,000 by
  the first synthesis, which gave 38,753 cells at DOT_WIDTH 8, the one width that the
  128-bit stream and the 256x128 banks carry. Neither padding nor a cut in function
  moves it. The locked cell limit of 78,000 is twice that size to allow for synthesis
  settings, so the size check alone is loose. The die-area goal and the floorplan check
  bound the size (design review, finding 20).
- At the coefficient port a core reset starts at the first clk_core edge that
  samples rst_core_n low. A word offered at that edge completes its handshake and
  is discarded with every word before the next coef_first, and coef_ready is low
  from the next edge until the reset ends. coef_ready stays a registered output and
  is not gated with the pin. The pin is asynchronous, so a gate could not stop the
  word at an edge just after the fall, and it could change coef_ready inside the
  setup and hold window of the fabric's register, which can then go metastable
  (specification, "Start of a core reset at the coefficient port"; design review,
  finding 21).
- The coefficient stream must lead the pixel stream by about four sweeps for a core reset
  within a frame's last quads to realign to the right frame (specification, "Resets").
- Pairing compares first flags only, so a coefficient stream that is missing or sent
  twice, or that breaks the lead rule across a core reset, leaves every later frame
  with another frame's coefficients, and no status bit shows it (specification,
  "Batch and sweep pairing").
- The count of frames dropped behind a queue entry is 48 bits wide and wraps after
  2^48 dropped frames, more than 34 years of outage at the pixel cadence.
- The count of later batches dropped behind an entry only decides which sweeps the
  rest of an abandoned frame meets, and no output shows it: the sign-off mutant in it
  (block, 7) survives. Two mutants of the pair survive that no input within the
  specifications shows: a coefficient bank's write enable stuck at 1, which only
  writes over words already read, and the ring node's failed flag, which differs only
  after a core reset shorter than the minimum (verification, "Results").
- A domain leaves reset at the fourth clock edge after its pin rises (fifth or sixth
  for the first transfer), two edges later than before the reset became a timed
  path. The handshake outputs still clear at the first edge after the pin falls; the
  rest of the domain follows at the second or third.
- The block misses the requirement's starting utilization of 54%: on the outline of
  the RTL freeze the mended RTL starts at 54.73%, and at 54% it derives an outline of
  22,494 um2, over the die goal of 22,200 um2, so the outline of the freeze is kept
  and the outline check fails (signoff/pending; specification, Floorplan).

## Release 1.1

Release 1.1 is not made, and `signoff run --release` was not run on either
level, since signoff/pending is not empty (runs/release_1.1.rst). It is the
mended RTL (commit 81a26f2) built from empty in one `make signoff` and signed
off anew at both levels; it is not an ECO on an earlier database. Run 17, the
clean build of 1672440, signs off the block in 1 h 19 min and the pair in 1 h 45
min from that one command, and the command ends after the project's checks in
2 h 03 min; run 16, of c39a2ad with the bench before two mutant tests, took
1 h 51 min, and run 18, of 91e810f with the ring run's eight cut table writes,
2 h 00 min (block 1 h 16 min, pair 1 h 40 min). Run 15b, the clean build of fbf562e with the same layout, signed off
the block but not the pair, whose GDS merge drew the block's cells twice, whose
port latency table was stale and whose gate-level runs stopped on the block's RTL
assertions from a random start. The earlier clean builds of the frozen RTL are in
runs/route_r14_eco_swaps.rst. Its changes since release 1.0:

- the RTL mends of 6563de9 and 81a26f2: dropped batches paired with the
  coefficient stream by their first flags, a timed reset in each domain, and no
  mode-table access once a core reset has begun, each with its own tests;
- a late (max) and an early (min) Liberty view at SS, TT and FF, read as a pair
  by the Liberty check, the pair flow and a chip (doc/integration.rst);
- an ECO stage that swaps cell flavours only and moves no wire, with every net's
  wires compared with its input (a route of hold buffers with every other net
  held is in the flow, set off, see Known weaknesses);
- the die stated in the floorplan stage and compared with the derivation at the
  requirement's 54% by the outline check, which fails on the mended RTL;
- clock buffers kept 6 um from the memories, off the ends of the rows beside
  them;
- the pair's instance power and bump points compared with the builds
  (make pair-config), and its GDS merged with each cell from one file;
- the router's whole-die check as a project check, its marker classes compared
  with the stock gcd's;
- the start of a core reset at the coefficient port defined in the specification
  and checked by the bench.

Open, with figures of run 18: the router's whole-die check (506 markers, 67 of
them in three classes that the stock gcd does not show) and the outline check
(starting utilization 54.73% against the requirement's 54%), both listed in
signoff/pending.

## Release 1.0

Release 1.0 is commit 749b3ee. Its figures were those of the
sign-off runs of run 10c (runs/release_1.0.rst), and `signoff run --release`
gives SIGNOFF PASS on both levels on the same databases. A `make signoff` from a
clean checkout of the same design files gave SIGNOFF PASS on both levels as well,
with a layout that differs from run 10c's after the clock tree stage, setup +3.9 ps
and hold +4.1 ps in the block (runs/release_1.0.rst).
Open at the release were the Liberty views' early clock-to-output (up to 31.3 ps
at SS, a limit of one table an arc), the ECO stage that adds cells, the hold-buffer
count (2,131 with the placement stage's 331, of which the release notes counted
only the tree and global route), the block's hold margin (+2.6 ps at FF) and the
clock check of a clean build (350.7 ps, 81.4 ps of skew). Run 11 closes the clock
check and the hold-buffer count.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top levels talca_wfs and talca_wfs_pair |
| models/ | behavioural model of the 1R1W register-file macro |
| tb/ | self-checking testbenches of both levels, clock-gate cell model |
| model/ | bit-exact Python reference model and its unit tests |
| tests/ | generator of the directed cases and the cases (tests/cases/) |
| flow/ | constraints by mode, synthesis settings and the Tcl stages of each level |
| scripts/ | the project's own checks and their bad-input tests, layout pictures, stage runner |
| mk/ | make targets of the views, the pair, the checks and the verification scripts |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, verification and design review |
| runs/ | run table, run records, layout pictures, sign-off figures (signoff.csv) |

## Tools

OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, Icarus Verilog,
Verilator, Python 3 with pytest, and the machine's `signoff` command, which is the
project's sign-off. `make` runs every stage; each stage restarts from the previous
stage's saved database and is redone only when the content of its inputs changes.
`build/` holds every result.

| target | what it builds or checks |
|---|---|
| `make gds` | talca_wfs from synthesis to GDS, ECO stage included |
| `make views` | the hand-off views of the routed block in build/talca_wfs/views: GDS, LEF abstract, late and early Liberty at SS, TT and FF (one session a corner and view), netlist, SPEF at each corner, SDC of each mode |
| `make pair` | talca_wfs_pair on the block's views, to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, then the project's own checks and their bad-input tests |
| `make port-latency` | the pair's port latency table from flat timing of the routed pair, to be committed after the block or the pair's clock taps change |
| `make pictures` | the pictures of the routed block by unit, its clock tree and the pair, in build/talca_wfs/pictures |

The project's own checks (`make checks`) are the scan shift simulation, clock
insertion and skew from the corner pin, outline and utilization, west and east pin
matching, SLVT share, the router's whole-die check of the final block (with the
flow's stock gcd design checked the same way for comparison), the four-state reset
simulation, the late and early Liberty views against the routed block, flat timing
of the pair, the pair's IR drop with each instance's current drawn at its own
M8-to-M9 via arrays, the pair's bump points and instance power against the builds,
and the ECO stage's comparison of every net's wires. Each has a `-test` target that
plants a fault and must see the check fail.

## Test command

    make ci

It runs the model's unit tests and those of the marker class comparison, regenerates the directed cases and compares them with
the committed ones, runs the four-state reset check and its bad-input test, the
stream recovery bench (batch overflows, `make stream-recovery`) and the partial
reset bench (a core reset that reaches some flops one edge late, `make
reset-partial`), runs
`signoff run signoff/talca_wfs.toml --only lock,design,bench,coverage,mutants` and
`signoff run signoff/talca_wfs_pair.toml --only lock,design,bench,coverage,mutants`, takes talca_wfs
through global placement and scan stitching (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on both levels, and holds the stitched design to the floorplan
and scan targets with the check's own bad-input test. The bench runs and the flow go
side by side. From a clean clone with an empty HOME it passed in 916 s on this
machine (commit 91e810f), beside the synthesis and placement of a release build.

## RTL freeze

The RTL was frozen at commit ac65605. It changed twice after the freeze. At commit
42ccc08 the Liberty check's report showed outputs with two launch paths: every
output now comes from one register, which the reset clears. At commit 6563de9 two
defects broke rules of the specification with legal input, and each has a test of
its own that fails on the RTL before it: batches dropped by an overflow were
discarded from the coefficient stream by count, whatever the stream held, so a
short or long stream or a long outage left every later frame with another frame's
coefficients (`make stream-recovery`, and cases A and B in the bench's overflow and
pairing runs); and a core reset reached the flops through the reset tree at
different edges, so a gain update or a register access could write the mode table
from flops that the reset had reached in part (`make reset-partial`). Dropped
batches are now paired with the stream by their first flags, every flop of a domain
takes a registered reset at one edge, and the mode table takes no access once the
core reset has begun. The bench, coverage and mutants were run again on it. The
routed block of run 9 had a die of 169.344 x 130.950 um (22,176 um2) and a core of
21,532 um2, and the locked goal of a die area of at most 22,200 um2 holds this
outline. The mended RTL has about 155 um2 more cell area, and on this outline its
starting utilization is 54.73%, over the requirement's 54%, whose derived outline
would exceed that goal (specification, Floorplan). After the freeze an RTL change
needs a reason from a report, a review row or a failing test.
