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

![Routed talca_wfs](runs/route_talca_wfs.png)

The routed block (run 9), wires on M3 to M7: coefficient banks along the north edge as
two mirrored pairs, accumulator banks and mode table to the east, the dot unit in the
bank channels, the rest of the logic in the southern band.

## State

Both levels reach GDS and have had a full `signoff run`; neither is signed off. The
block fails only the clocks and ir checks, the pair fails slack, levels and the
checks of its own bench. Every miss is listed with its figure and cause in
signoff/pending and below. RTL freeze is declared at commit ac65605 (see the end of
this file).

## Targets and measured results

Figures of the block come from run 9 (runs/route_r9_first_gds.rst) on the flow of
commit COMMIT9, those of the pair from the pair flow of the same commit on the block's
views of run 9. "signoff" names the full `signoff run` of that commit.

| target | specification | measured | where (commit, run) | state |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | +0.7 ps (signoff, all modes and corners) | COMMIT9, run 9, signoff | met |
| hold at FF | slack >= 0 | +0.3 ps (flow extraction); signoff slack passes | COMMIT9, run 9, signoff | met |
| SLVT share | at most 25% of cells | 0.4% (158 of 41,014 cells) | COMMIT9, run 9, check-slvt | met |
| cells | about 50,000 | 37,933 synthesized; 41,014 routed, fill and taps aside | COMMIT9, run 9, signoff size | 24% below plan, within the 25% band |
| utilization at the floorplan | 54% | 54.2% (57.8% routed) | COMMIT9, run 9, check-outline | met |
| outline | 1.3:1 | 169.344 x 130.950 um (1.293:1, width on the 1.728 um abutment grid) | COMMIT9, run 9, check-outline | met within one abutment step |
| die and core area | | die 22,176 um2, core 21,532 um2 | COMMIT9, run 9, signoff | recorded |
| clock insertion from the corner pin | at most 350 ps | 277.8 to 377.0 ps (clk_core, SS, extracted) | COMMIT9, run 9, check-clock | open: coefficient input flops behind the coefficient clock gate |
| clock skew | at most 80 ps | 99.2 ps | COMMIT9, run 9, check-clock | open, same cause |
| port registers near the mean arrival (signoff clocks) | within 47 ps | 55.6 ps at SS, 51.4 TT, 50.5 FF | COMMIT9, run 9, signoff | open |
| clock pin slew at TT (signoff clocks) | at most 60 ps | 93.7 ps on 7 pins | COMMIT9, run 9, signoff | open |
| static IR drop, block | 0.5% (locked block budget; 3% in the requirement) | see pending | COMMIT9, run 9, signoff | open |
| routing, DRC, LVS, equivalence, crossings | clean | pass | COMMIT9, run 9, signoff | met |
| MACs per cycle | at least 7.99 | 8.000 | COMMIT9, signoff bench | met |
| frame latency | at most 560 cycles | 282 | COMMIT9, signoff bench | met |
| pass-through | at most 3 cycles, same in every instance | 2 (pixel, result, ring) | COMMIT9, signoff bench | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.1% lines, 97.7% branches; 30 of 30 and 20 of 20 | COMMIT9, signoff | met |
| scan shift through every chain | every chain shifts | 9 of 9 chains (515 or 516 flops on clk_core, 125 on clk_ring) | COMMIT9, run 9, check-scan | met |
| west and east pins matched | same track and layer | 127 of 127 pairs | COMMIT9, run 9, check-pins | met |
| no unknown control output after reset | none | none at both levels | COMMIT9, reset-xcheck | met |
| Liberty views against the routed macro | within 10 ps | see pending | COMMIT9, run 9, liberty-check | open |
| two abutted instances close timing | slack >= 0 | flat: PAIRFLAT | COMMIT9, pair, flat-timing | PAIRFLATSTATE |
| static IR drop, pair | 2.5% | PAIRIR | COMMIT9, pair, signoff | PAIRIRSTATE |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top levels talca_wfs and talca_wfs_pair |
| models/ | behavioural model of the 1R1W register-file macro |
| tb/ | self-checking testbenches of both levels, clock-gate cell model |
| model/ | bit-exact Python reference model and its unit tests |
| tests/ | generator of the directed cases and the cases (tests/cases/) |
| flow/ | constraints by mode, synthesis settings and the Tcl stages of each level |
| scripts/ | project checks (floorplan and scan targets, SLVT share) and stage runner |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, verification and design review |
| runs/ | run table, run records, layout picture |

## Tools

OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off. `make`
runs every stage; each stage restarts from the previous stage's saved database and is
redone only when the content of its inputs changes. `build/` holds every result.

## Test command

    make ci

It runs the model's unit tests, regenerates the directed cases and compares them with
the committed ones, runs `signoff run signoff/talca_wfs.toml --only
lock,design,bench,mutants` and `signoff run signoff/talca_wfs_pair.toml --only
lock,design,bench`, takes talca_wfs through global placement and scan stitching
(failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), runs `signoff run --early` on both levels, and holds
the stitched design to the floorplan and scan targets with the check's own bad-input
test. From a clean clone it took 20 minutes on this machine (commit 31baa32).
