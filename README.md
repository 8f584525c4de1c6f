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

Neither level is signed off. Run 10b (block flow of commit 67f4c39, RTL of commit
42ccc08) passes 25 sign-off checks of talca_wfs, clocks, ir, drc and electrical among
them, and fails slack by 4.7 ps of hold at two memory data pins (SIGNOFF FAIL, listed
in signoff/pending). The pair was rebuilt on run 10b's views with the grid of commit
b604553; its full sign-off was started on them and had not ended when this state was
written, so the pair's figures below come from run 9's views. The RTL changed after the
freeze for the Liberty check's report (every output from one register, commit 42ccc08).

## Targets and measured results

Figures of the block come from run 9 (runs/route_r9_first_gds.rst) on the flow of
commit 0614047, those of the pair from the pair flow of the same commit on the block's
views of run 9. "signoff" names the full `signoff run` of that commit.

| target | specification | measured | where (commit, run) | state |
|---|---|---|---|---|
| core clock, setup at SS | 941 ps, slack >= 0 | +9.7 ps (signoff, all modes and corners) | 67f4c39, run 10b, signoff | met |
| hold at FF | slack >= 0 | -4.7 ps at 2 of 9,324 endpoints (wd_in[73] of coefficient banks 0 and 1) | 67f4c39, run 10b, signoff | open |
| clock insertion from the corner pin | at most 350 ps | 287.7 to 355.8 ps (clk_core, SS, extracted) | 67f4c39, run 10b, check-clock | open by 5.8 ps (u_result_chain entry registers) |
| clock skew | at most 80 ps | 68.1 ps (check-clock), 61.9 ps (signoff) | 67f4c39, run 10b | met |
| port registers near the mean arrival (signoff clocks) | within 47 ps | 31.1 ps | 67f4c39, run 10b, signoff | met |
| clock pin slew at TT (signoff clocks) | at most 60 ps | 43.1 ps | 67f4c39, run 10b, signoff | met |
| hold buffers | well under 1,000 (issue aim) | 1,025 at the tree, 562 at global route | 67f4c39, run 10b, flow logs | open |
| static IR drop, block | 0.5% | 0.445% VDD, 0.361% VSS | 67f4c39, run 10b, signoff | met |
| slew, capacitance, fanout | within limits | pass | 67f4c39, run 10b, signoff electrical | met |
| routing, DRC, LVS, equivalence, crossings, gate-level simulation | clean | pass | 67f4c39, run 10b, signoff | met |
| cells | about 39,000 planned, at most 78,000 | 38,113 synthesized | 67f4c39, run 10b, signoff | met |
| die area | at most 22,200 um2 | 22,176 um2 (169.344 x 130.950 um), core 21,532 um2 | 67f4c39, run 10b, signoff goals | met |
| power at TT | recorded | 66.7 mW | 67f4c39, run 10b, signoff | recorded |
| MACs per cycle, frame latency, pass-through | 7.99, 560 cycles, 3 cycles | 8.000, 282, 2 | 67f4c39, run 10b, signoff bench | met |
| bench, coverage, mutants, block | every run; 90%; 85% and 70% | 12 of 12; 99.1% lines, 97.7% branches; 30 of 30, 20 of 20 | 67f4c39, run 10b, signoff | met |
| bench, coverage, mutants, pair | same bars | 12 of 12; 99.3% lines, 98.0% branches; 27 of 30, 19 of 20 | b3e8147, signoff --only (runs/bench_r10_outputs_pair.rst) | met |
| pair port budgets (signoff slack) | slack >= 0 | +25 ps input hold, +32 ps output setup at SS | 8b031c8, run 9 views, signoff --only sdc,slack | met on run 9's views; not yet judged on run 10b's |
| two abutted instances, flat timing | slack >= 0 | setup +0.8 ps at SS; hold -4.1 ps at FF at scan_in_e[2] before the block's 16 ps input hold margin | 8b031c8, run 9 views, flat-timing | open until run on run 10b's pair |
| static IR drop, pair, blocks' current counted | 2.5% | 1.74% VDD, 1.03% VSS (project check; signoff's own figure 0.11%/0.12% does not bound it) | f2b3f0d, run 9 views, pair-ir | met on run 9's views |
| Liberty views against the routed block | within 10 ps | run 9: early clock-to-output up to 183 ps (reset gating, removed) and up to 28.5 ps (pin-capacitance ranges that one table an arc cannot carry) | 7a0964b, run 9, liberty-check | open; not yet run on run 10b |
| ECO stage that adds cells | converges with 0 violations | not converged (8 violations left in the best trial) | runs/eco_r10_incremental.rst | open |

The early sign-off (`signoff run --early`) of both levels runs in CI on the stitched
database of talca_wfs and on the pair's synthesized netlist.

## Known weaknesses

- Hold misses by 4.7 ps at FF at two memory data pins (run 10b), and the latest clock
  sink is 5.8 ps over 350 ps. Global route now repairs hold again after legalizing
  (commit b604553); that flow has not been run yet.
- The pair has not been signed off on run 10b's views, and its flat timing and the
  Liberty check have not been run on them.
- The ECO stage only swaps cells between LVT and SLVT. A detailed route after an
  incremental global route rerouted every net over the existing wires, so repairs that
  add cells go back to the routing stages.
- The scan chains are stitched in placement order before the tree. 2,810 hold buffers
  were needed, most of them on scan inputs between flops behind different clock gates.
- The Liberty views hold one clock-to-output table an arc, taken from the late path.
  Setup, hold and late clock-to-output agree with the routed block within 3 ps at SS,
  TT and FF, but the early clock-to-output of the outputs behind the reset gating
  differs by up to 183 ps (pix_out_valid at SS), so hold at the next level is
  optimistic there. Flat timing of the pair is the check that stands in.
- The pair has no registers of its own, so its port budgets count from the ideal clock
  edge and the blocks' own clock insertion counts against them: sign-off's slack of
  the pair fails at its ports. Flat timing through both instances is the project's
  check of the abutment.
- The pair's bench covers 80.8% of lines and 73.7% of branches; it runs the pair's
  workload, while the block's own bench covers the same RTL at 99.1% and 97.7%.
- The macros have typical Liberty views only; every timing figure through them is an
  estimate.
- The planned size is about 39,000 cells, corrected from the requirement's 50,000 by
  the first synthesis, which gave 38,753 cells at DOT_WIDTH 8, the one width that the
  128-bit stream and the 256x128 banks carry. Neither padding nor a cut in function
  moves it. The locked cell limit of 78,000 is twice that size to allow for synthesis
  settings, so the size check alone is loose. The die-area goal and the floorplan check
  bound the size (design review, finding 20).
- The coefficient stream must lead the pixel stream by about four sweeps for a core reset
  within a frame's last quads to realign to the right frame (specification, "Resets").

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
| `make views` | the block's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS |
| `make pair` | talca_wfs_pair on the block's views, to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, then the project's own checks and their bad-input tests |

The project's own checks (`make checks`) are the scan shift simulation, clock
insertion and skew from the corner pin, outline and utilization, west and east pin
matching, SLVT share, the four-state reset simulation, the Liberty views against the
routed block, and flat timing of the pair. Each has a `-test` target that plants a
fault and must see the check fail.

## Test command

    make ci

It runs the model's unit tests, regenerates the directed cases and compares them with
the committed ones, runs the four-state reset check and its bad-input test, runs
`signoff run signoff/talca_wfs.toml --only lock,design,bench,coverage,mutants` and
`signoff run signoff/talca_wfs_pair.toml --only lock,design,bench`, takes talca_wfs
through global placement and scan stitching (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on both levels, and holds the stitched design to the floorplan
and scan targets with the check's own bad-input test. From a clean clone it passed in 25
minutes on this machine (commit 87805be), while sign-off runs shared the machine.

## RTL freeze

The RTL is frozen at commit ac65605, the last change to rtl/. The routed block of
run 9 has a die of 169.344 x 130.950 um (22,176 um2) and a core of 21,532 um2. The
locked goal of a die area of at most 22,200 um2 holds this outline from the freeze on.
After the freeze an RTL change needs a reason from a report, a review row or a failing
test.
