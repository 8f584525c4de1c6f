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

![Placed talca_wfs](runs/place_talca_wfs.png)

The placed block (placement run 7): coefficient banks along the north edge as two mirrored
pairs, accumulator banks and mode table to the east, the dot unit in the bank channels.

## State

The RTL, the bench and the flow through placement are in place. The block is not
signed off: clock tree, routing, GDS, the hand-off views and the pair's layout are not
built yet, so every layout, timing-with-parasitics and deck check of `signoff` is
still open. The RTL is not frozen.

## Targets and measured results

| target | specification | measured | where (commit, run) | state |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | +18.7 ps placed, ideal clocks | 31baa32, placement run 7 | open (no tree, no routing, no parasitics yet) |
| hold at FF | slack >= 0 | +0.1 ps placed, ideal clocks | 31baa32, placement run 7 | open (repaired again after the tree) |
| placed slack milestone, scan flops and clock gates in | no worse than -47 ps | +18.7 ps | 31baa32, placement run 7 | met |
| SLVT share | at most 25% of cells | 0.00% (1 of 37,258 cells) | 31baa32, placement run 7 | met at placement |
| cells | about 50,000 | 38,753 at first synthesis; 37,258 placed (taps aside) | trial synthesis run record; 31baa32, placement run 7 | 22% below plan, within the 25% band |
| utilization at the floorplan | 54% | 54.1% (55.8% placed) | 31baa32, placement run 7 | met |
| outline | 1.3:1 | 170.3 x 131.0 um (1.300:1) | 31baa32, placement run 7 | met |
| MACs per cycle | at least 7.99 | 8.000 | ac65605, sign-off run of bench, coverage and mutants | met |
| frame latency | at most 560 cycles | 282 | ac65605, same run | met |
| pass-through | at most 3 cycles, same in every instance | 2 (pixel, result, ring) | ac65605, same run | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 99.1% lines, 97.7% branches; 28 of 30 and 20 of 20 | ac65605, same run | met |
| clock insertion and skew | at most 350 ps, 80 ps | not measured | | open (no tree yet) |
| static IR drop | 0.5% block, 2.5% pair | not measured with sign-off's workload | | open |
| Liberty views against the routed macro | within 10 ps | not built | | open |
| two abutted instances close timing | slack >= 0 | not built | | open |

The RTL and bench have not changed since ac65605. Placement runs are recorded in
runs/runs.rst; run 7 was made from the flow inputs of 31baa32. The early sign-off
(`signoff run --early`) passes lock, placement taps, sdc, constrained and exceptions on
the stitched database of talca_wfs and on the pair's synthesized netlist.

## Known weaknesses

- Two mutants of sign-off's draw survive the bench: `capture` stuck at 1 in the output
  unit's last-capture term (it moves only the timing of an internal flag after the last
  read) and one constant bit of the gain estimator's capture register that is overwritten
  before use. No test separates them yet.
- The coefficient stream must lead the pixel stream by about four sweeps for a core reset
  within a frame's last quads to realign to the right frame (specification, "Resets").
- The macros have typical Liberty views only; every timing figure through them is an
  estimate.
- The locked limits plan 100,000 cells for the block, while the requirement gives about
  50,000; the size check is therefore looser than the specification.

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
