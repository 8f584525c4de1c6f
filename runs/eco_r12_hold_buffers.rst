Run 12: an ECO stage that adds cells
====================================

Run 11 signed off with setup +5.7 ps at SS and hold +3.5 ps at FF in the
block. Its ECO stage could only swap cells between the LVT and SLVT flavours,
so it read hold at -0.8 ps after its swaps and could add no delay. Sign-off
read the same database at +3.5 ps, so the flow's extraction is 4.3 ps
pessimistic at FF here, while setup read +5.7 ps in both. Trials of a stage
that adds cells (eco_r10_incremental.rst) reached 0 router violations with a
stepped detailed route, but had not been taken through GDS and sign-off.

Change
------

The ECO stage (flow/talca_wfs/eco.tcl, target ``eco``) runs in two passes,
each on a fresh extraction of its input:

- The repair pass makes the swaps as before. Where setup at SS is then under
  8 ps or hold at FF under 8 ps, it removes the fillers, starts an
  incremental global route, runs repair_timing for setup with sizing and
  flavour swaps only (no buffers, no cloning) and for hold with the HB delay
  cells and LVT buffers, legalizes only the new and changed cells with every
  other cell locked, destroys the wires of every net whose pins changed or
  moved, ends the incremental global route, and routes: the router's stock
  first pass, then passes over its violations alone until none is left (at
  most 21), then antenna repair and fill.
- The final pass, on an extraction of the repair pass's database, makes the
  flavour swaps only, so that no wire moves.

The margins of 8 ps cover the 4.3 ps by which the flow's extraction read hold
below sign-off in run 11, and the route of the changed nets, which moved hold
by 0.8 ps here.

Result
------

The stage ran first on run 11's routed database (5_3_fill.odb of the flow of
commit 66db1a5), in run 11's worktree, twice, with byte-identical results,
and then in run 12: one ``make signoff`` in a fresh checkout, begun at commit
4655775 and carried on at f6f8a19 from the ECO stage, whose inputs had
changed. At 4655775 that build's block signed off with run 11's figures
exactly (setup +5.7 ps, hold +3.5 ps, wire length 278,952 um), and its ECO stage
wrote the same wires, net for net, as the first runs. All runs were at eight
threads.

.. list-table:: The ECO stage's own lines (build/talca_wfs/logs/5_4_eco.log and 5_4_eco_final.log)
   :header-rows: 1

   * - Step
     - Line
   * - before
     - setup -4.0 ps at slow, hold -3.5 ps at fast, 1 pin over its slew limit
   * - swaps
     - 22 cells to SLVT for setup, 1 driver for slew, 2 clock leaf buffers for hold
   * - after the swaps
     - setup 5.7 ps at slow, hold -0.8 ps at fast
   * - repair
     - Resized 3 instances (3 VT); Inserted 7 hold buffers
   * - after the repair
     - setup 8.5 ps, hold 8.3 ps (changed nets estimated)
   * - route
     - 23 nets to route, all with guides; 841, 39, 2, 2, 0 violations by pass, 29 minutes
   * - final pass, fresh extraction
     - setup 8.8 ps at slow, hold 7.5 ps at fast, 0 pins over their slew limit; nothing to repair

The stage took 1,912 s in its first run and 2,095 s in run 12, both
extractions included, each while another build shared the machine.

.. list-table:: Sign-off of the block, run 11 against run 12 (build/signoff/talca_wfs/report.json)
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS (ps)
     - +5.7
     - +8.8
   * - hold at FF (ps)
     - +3.5
     - +7.5
   * - hold at SS, TT (ps)
     - +17.9, +10.1
     - +31.3, +17.3
   * - port registers from the mean arrival, SS / TT / FF (ps)
     - 25.0 / 19.9 / 16.7
     - 26.4 / 21.4 / 18.3
   * - clock skew, clock pin slew at TT (ps)
     - 51.2, 37.0
     - 52.1, 37.0
   * - static IR drop, VDD / VSS
     - 0.445% / 0.361%
     - 0.445% / 0.361%
   * - placed cells, cell area (um2)
     - 39,449, 5,427.7
     - 39,456, 5,428.5
   * - wire length (um)
     - 278,952
     - 278,987
   * - power at TT (mW)
     - 66.4
     - 66.4

The route touched more than the changed nets. Comparing each net's wires
and vias between run 11's and run 12's 5_4_eco.odb, 532 of 40,098 nets
changed: 16 of the nets that the repair changed, and 516 that it did not,
244 of them clock nets: all 25 nets of the trunk from the pin to the region
taps (its root net now leaves the pin on M3 and M4 along another track), 17
nets of the regions' ungated buffers, 83 of gate copies and 119 leaf nets.
The 7 new nets are those of the hold buffers. The router's first pass reroutes the nets of
every violation that it finds in the windows that it works on, and the
routed input already holds several hundred of the router's own markers
(517 on the clean build of f724c9c), which sign-off's drc does not count.
Clock timing stayed within sign-off's limits; the port registers moved
1.4 to 1.6 ps further from the mean arrival.

The router's whole-die check of its own rules (drt::check_drc, run after the
build on its own) reads 523 markers on the stage's input (5_3_fill.odb) and
528 on its result, 5 new and none gone. Four of the new ones are end-of-line
and spacing markers of one clock leaf net on M2 at (69.47, 39.87), the fifth
a corner spacing marker on M2 at (138.62, 67.82) between two nets of the
output unit. Sign-off's drc, which ran its deck on 48 of the die's 238
windows, passed, and does not judge 17 of the rules that the deck reports
(64,338 markers of stock blocks too). Three more draws of windows
(``signoff run --only drc --seed`` 2, 3 and 4 on run 12's GDS) passed as
well; whether their windows held the five places was not read.
