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

![talca_wfs, run 10c](runs/route_talca_wfs_units.png)

The routed block of run 10c, cells coloured by unit and memories outlined:
coefficient banks along the north edge as two mirrored pairs, accumulator banks
and mode table to the east, the dot unit in the bank channels, the rest of the
logic in the southern band.

## State

Both levels are signed off at their targets. Run 10c (block flow of commit
b604553, RTL of commit 42ccc08) gives SIGNOFF PASS for talca_wfs, and the pair
built on that block's views gives SIGNOFF PASS for talca_wfs_pair (pair flow of
commit 9eaec58), with the levels check finding the block's passing run. The
project's own checks pass apart from the Liberty check, whose early
clock-to-output misses are a limit of the view format (see Known weaknesses).
Still open are an ECO stage that can add cells, the hold-buffer count, and the
clock check in a clean build, which misses insertion and skew by 0.7 and 1.4 ps. The RTL
changed after the freeze for the Liberty check's report (every output
from one register, commit 42ccc08).

## Targets and measured results

"signoff" is the full `signoff run` of a level in build/signoff/NAME, run 10c.
The block's run is that of commit b604553 (runs/route_r10_clock_tree.rst), the
pair's that of commit 9eaec58 on the block's views of run 10c. runs/signoff.csv
holds both runs' recorded figures.

| target | specification | measured | where (commit, run) | state |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | +13.5 ps (all modes and corners) | b604553, run 10c, signoff | met |
| hold at SS, TT and FF | slack >= 0 | +2.6 ps at FF | b604553, run 10c, signoff | met |
| clock insertion from the corner pin | at most 350 ps at SS | 275.3 to 340.9 ps (clk_core, extracted); 269.3 to 350.7 ps in the clean build | b604553, run 10c and clean make signoff, check-clock | met in run 10c, open by 0.7 ps in the clean build |
| clock skew | at most 80 ps | 65.6 ps (check-clock), 59.9 ps (signoff); 81.4 ps (check-clock) in the clean build | b604553, run 10c and clean make signoff | met in run 10c, open by 1.4 ps in the clean build |
| port registers near the mean arrival (signoff clocks) | within 47 ps | 29.8 / 27.2 / 30.1 ps at SS / TT / FF | b604553, run 10c, signoff | met |
| clock pin slew at TT (signoff clocks) | at most 60 ps | 43.2 ps | b604553, run 10c, signoff | met |
| hold buffers | well under 1,000 | 1,025 at the tree, 463 at global route | b604553, run 10c, flow logs | open |
| static IR drop, block | 0.5% | 0.445% VDD, 0.361% VSS | b604553, run 10c, signoff | met |
| slew, capacitance, fanout | within limits | pass | b604553, run 10c, signoff electrical | met |
| routing, DRC, LVS, equivalence, crossings, gate-level simulation | clean | pass | b604553, run 10c, signoff | met |
| cells | about 39,000 planned, at most 78,000 | 38,113 synthesized, 40,283 placed | b604553, run 10c, signoff | met |
| die area | at most 22,200 um2 | 22,176 um2 (169.344 x 130.950 um), core 21,532 um2 | b604553, run 10c, signoff goals | met |
| SLVT share | at most 25% of the cells | pass | b604553, run 10c, check-slvt | met |
| power at TT, workload | recorded | 66.7 mW (memories 54.7 mW) | b604553, run 10c, signoff | recorded |
| MACs per cycle, frame latency, pass-through | 7.99, 560 cycles, 3 cycles | 8.000, 282, 2 | b604553, run 10c, signoff bench | met |
| bench, coverage, mutants, block | every run; 90%; 85% and 70% | 12 of 12 tests; 99.1% lines, 97.7% branches; 100% and 100% | b604553, run 10c, signoff | met |
| bench, coverage, mutants, pair | same bars | 12 of 12 tests; 99.3% lines, 98.0% branches; 90% (27 of 30) and 95% (19 of 20) | 9eaec58, run 10c, signoff | met |
| pair port budgets (signoff slack) | slack >= 0 | setup +89.2 ps (coef_e_ready), hold +23.0 ps (scan_in_w[8]) | 9eaec58, run 10c, signoff | met |
| two abutted instances, flat timing | slack >= 0 at SS and FF, both modes | +13.5 ps setup, +2.6 ps hold (inside one instance); across the abutment +290.2 / +123.4 ps (pixel), +417.7 / +114.7 ps (result), +4,614.5 / +74.6 ps (ring) | 9eaec58, run 10c, flat-timing (runs/pair_r10c_flat_timing.rst) | met |
| static IR drop, pair, blocks' current counted | 2.5% | 1.39% VDD, 1.26% VSS (project check); signoff 0.109% / 0.123% | 9eaec58, run 10c, pair-ir and signoff | met |
| Liberty views against the routed block | within 10 ps | setup, hold and late clock-to-output within 10 ps; early clock-to-output up to 31.3 ps (SS), 24.9 (TT), 22.5 (FF) | 9eaec58, run 10c, liberty-check | open (view format) |
| ECO stage that adds cells | converges with 0 violations | not converged; the best form, with three rounds on its markers, leaves 2 corner-spacing markers | runs/eco_r10_incremental.rst | open |

The early sign-off (`signoff run --early`) of both levels runs in CI on the stitched
database of talca_wfs and on the pair's synthesized netlist.

## Known weaknesses

- The Liberty views hold one clock-to-output table an arc. The block's early paths
  take the low end of each cell's pin capacitance range, which write_timing_model
  leaves out, so the views' early clock-to-output is up to 31.3 ps later than the
  routed block's at SS (135 figures over 10 ps), 24.9 ps at TT and 22.5 ps at FF.
  Hold at the next level read from the views is optimistic by that much. Flat
  timing of the pair, which reads the routed netlists, is the check that stands in:
  the hold slack across the abutment is at least +74.6 ps at FF.
- The ECO stage only swaps cells between LVT and SLVT. The best trial of a stage
  that adds hold buffers routed 154 nets in a scratch session with the other nets
  held, and wrote a database that met hold (+8.1 ps), but left 21 corner-spacing
  markers against held wires; three rounds on the marked nets brought them to 2
  (runs/eco_r10_incremental.rst). Repairs that add cells
  go back to the routing stages.
- 1,488 hold buffers (1,025 at the tree, 463 at global route), above the aim of
  well under 1,000. The input ports hold 16 ps before the mean arrival to cover
  the chip tap's spread, which raised the tree stage's count from 974 to 1,358 in
  the trials on run 9's placement; how the rest divide between scan and data paths
  was not counted.
- Two builds of the same commit differ from the clock tree stage on (one instance
  mirrored differently), and their setup and hold slack differ by up to 10 ps
  (+13.5 / +2.6 ps in run 10c, +3.9 / +4.1 ps from a clean checkout). The cause
  was not found. The clean build also misses the project's clock check by 0.7 ps
  of insertion (350.7 ps) and 1.4 ps of skew (81.4 ps), which run 10c meets.
- Hold at FF ends at +2.6 ps in the block. Flat timing of the pair finds the same
  path with the same slack, so no margin is left for a chip timing run that differs
  from sign-off's.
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
- coef_ready can still be high at the first clk_core edge of a core reset, so one
  word can be taken there; it is discarded. This departs for one edge from the
  requirement that no port accepts a transfer in reset (specification, Resets).
- The coefficient stream must lead the pixel stream by about four sweeps for a core reset
  within a frame's last quads to realign to the right frame (specification, "Resets").

## Release 1.0

Release 1.0 is commit 749b3ee (tag release-1.0). Its figures are those of the
targets table above, from the sign-off runs of run 10c, and `signoff run --release`
gives SIGNOFF PASS on both levels on the same databases. A `make signoff` from a
clean checkout of the same design files gave SIGNOFF PASS on both levels as well,
with a layout that differs from run 10c's after the clock tree stage, setup +3.9 ps
and hold +4.1 ps in the block (runs/release_1.0.rst).
Open at the release, with their figures and causes under Known weaknesses: the
Liberty views' early clock-to-output (up to 31.3 ps at SS, a limit of one table an
arc), the ECO stage that adds cells, the hold-buffer count (1,488), the block's
hold margin (+2.6 ps at FF) and the clock check of a clean build (350.7 ps, 81.4 ps
of skew).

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
| `make views` | the hand-off views of the routed block in build/talca_wfs/views: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF at each corner, SDC of each mode |
| `make pair` | talca_wfs_pair on the block's views, to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, then the project's own checks and their bad-input tests |
| `make port-latency` | the pair's port latency table from flat timing of the routed pair, to be committed after the block or the pair's clock taps change |
| `make pictures` | the pictures of the routed block by unit, its clock tree and the pair, in build/talca_wfs/pictures |

The project's own checks (`make checks`) are the scan shift simulation, clock
insertion and skew from the corner pin, outline and utilization, west and east pin
matching, SLVT share, the four-state reset simulation, the Liberty views against the
routed block, flat timing of the pair, and the pair's IR drop with each instance's
current drawn at its own M8-to-M9 via arrays. Each has a `-test` target that plants a
fault and must see the check fail.

## Test command

    make ci

It runs the model's unit tests, regenerates the directed cases and compares them with
the committed ones, runs the four-state reset check and its bad-input test, runs
`signoff run signoff/talca_wfs.toml --only lock,design,bench,coverage,mutants` and
`signoff run signoff/talca_wfs_pair.toml --only lock,design,bench,coverage,mutants`, takes talca_wfs
through global placement and scan stitching (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on both levels, and holds the stitched design to the floorplan
and scan targets with the check's own bad-input test. The bench runs and the flow go
side by side. From a clean clone it passed in 1,703 s on this machine (commit
c4c9e68), while detailed routes shared the machine.

## RTL freeze

The RTL was frozen at commit ac65605. It changed once after the freeze, at commit
42ccc08, because the Liberty check's report showed outputs with two launch paths:
every output now comes from one register, which the reset clears. The bench,
coverage and mutants were run again on it. The routed block of run 9 had a die of
169.344 x 130.950 um (22,176 um2) and a core of 21,532 um2, and the locked goal of a
die area of at most 22,200 um2 holds this outline from the freeze on. After the
freeze an RTL change needs a reason from a report, a review row or a failing test.
