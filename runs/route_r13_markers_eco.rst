Run 13: the router's own markers and an ECO route that holds the clock
=====================================================================

The detailed route of talca_wfs ends at 0 violations, yet the router's own
whole-die check (drt::check_drc) reads about 500 markers on the routed block.
Sign-off's routing check samples strips of the die, and sign-off's drc
samples 48 of 238 windows, so neither counts them all. In run 12 the ECO
stage then rerouted 532 nets for the 16 that it changed, 244 clock nets and
the whole clock trunk among them. This run finds where the markers come from
and makes the ECO stage route only what it changed.

Run 13 is a build on this machine of the flow of commit 7fb16e7 to the
filled route (5_3_fill.odb), carried on with the ECO stage and everything
after it at commit f56ffe2. The floorplan stage of f56ffe2 states the outline
that 7fb16e7 derived (169.344 x 130.950 um), so the stages before the ECO
make the same placement and route. All routes ran at eight threads.

The markers
-----------

``make check-route`` runs the router's check on a database and lists its
markers by rule and layer (scripts/route_check.tcl). On the block it takes
two minutes and 29 GB.

.. list-table:: Markers of the router's whole-die check
   :header-rows: 1

   * - Database
     - Markers
     - Router's own count
   * - 5_2_detail_route.odb (detailed route, no antenna round needed)
     - 496
     - 0 at its last pass
   * - 5_3_fill.odb (fill)
     - 496
     - not routed
   * - ECO repair pass, before its marker round
     - 497 (one more Corner Spacing on M2)
     - 0
   * - 5_4_eco.odb (end of the ECO stage)
     - 496
     - 0
   * - the flow's stock gcd design, stock flow (6_final.odb)
     - 5
     - 0

.. list-table:: Markers by rule, layer and nets (5_2_detail_route.odb, and the stock gcd)
   :header-rows: 1

   * - Rule
     - Layers
     - Between
     - talca_wfs
     - stock gcd
   * - Lef58EolKeepOut
     - M2, M3, M4, M5
     - shapes of one net
     - 337
     - 3 (M3)
   * - Metal Spacing
     - M2, M3, M5
     - shapes of one net
     - 78
     - 1 (M3)
   * - Corner Spacing
     - M2, M3, M4
     - two nets
     - 36
     - 1 (M2)
   * - Lef58SpacingEndOfLine
     - M2 to M5
     - shapes of one net
     - 25
     - 0
   * - Min Width
     - M2, M3
     - shapes of one net
     - 11
     - 0
   * - Lef58EolKeepOut
     - M2, M3
     - two nets
     - 9
     - 0

The route makes them, and neither antenna repair (no round was needed) nor
fill adds any. 460 of the 496 lie between shapes of one net. A typical one
(u_slope_unit/_3393_ at 34.295, 31.932 um on M2) is the 8 nm gap between the
M2 enclosures of a VIA12 and a VIA23 of the same net, with the net's own M2
wire across the gap, so the merged metal has no gap at all. The stock gcd
shows the same case on M3 (net124).

The router does not report these markers. Its last pass reads 0, and a
marker-only pass of the router on the written database (drt::step_dr, rip-up
mode 0) also reads 0 on the stock gcd, where the check reads 5. The check
applies rules, or cases of them, that the route's own checks do not, on the
same database: same-net spacing, end of line and width around via
enclosures, and corner spacing between nets.

Tried, and not kept:

- Rerouting the 192 nets of the 496 markers with every other net held (the
  ECO stage's hold, below). The router went 1,182, 153, 74, ... 0 in 10
  minutes, and the check then read 379: the same-net markers fell from 460
  to 233, but Corner Spacing rose from 36 to 137, between the rerouted nets
  and held ones.

So the markers stay. Four classes are ones the stock block shows too. Three
classes are not, with 45 markers in all: Lef58SpacingEndOfLine and Min Width
on one net, and Lef58EolKeepOut between two nets. The check-route row in
signoff/pending lists them. Sign-off's routing check judges a share of the
markers in the strips that it checks: on the first final block of run 13 it
failed on 1 of the 92 markers there, the one that the first ECO route added
(below), and on the final block of the stage below it passes.

The ECO stage's route
---------------------

The ECO stage now holds every routed net that it did not change. Each one
gets a special wire that copies its shapes, wire segments and vias from the
path iterator and patches from the raw wire, since the iterator leaves them
out. Its own wire is detached and its guides are removed, so the router reads
it as fixed metal and does not route it. Its instance pins are disconnected
for the route, since pins of a special net crash the router where it writes
access points (dbITerm::setAccessPoint). The block pins stay connected,
since a block pin without a net crashes it too
(processBTermsAboveTopLayer). After the route every held net gets its pins,
wire and guides back, and its parasitics are read again.

On the stock gcd, three nets rerouted with 428 held changed no other net, and
the check read the same 5 markers. On run 13's block:

.. list-table:: ECO stage of run 13 (build/talca_wfs/logs/5_4_eco*.log)
   :header-rows: 1

   * - Step
     - Result
   * - before, fresh extraction
     - setup +6.7 ps at slow, hold -3.1 ps at fast
   * - swaps
     - 2 clock leaf buffers to SLVT, hold +0.4 ps
   * - repair
     - 1 cell resized (VT), 9 hold buffers, 20 nets to route
   * - route with 40,038 nets held
     - 6, 1, 0 violations in 38 s (run 12: 841, 39, 2, 2, 0 in 29 minutes)
   * - check of the repair pass
     - 497 markers, 1 against a routed net: Corner Spacing on M2 between
       sweep_data[14] and u_dot_unit/net2815
   * - marker round 0
     - sweep_data[14] routed again with 33 neighbouring signal nets free
   * - checks 1 and 2
     - 496 markers, none against a routed or freed net
   * - final pass, fresh extraction
     - setup +11.1 ps, hold +8.1 ps, nothing to repair
   * - wire comparison with 5_3_fill.odb
     - 21 nets' wires changed: 11 routed by the stage, 10 neighbours freed
       at the marker, 0 clock nets of 732, 0 others
   * - stage time
     - 777 s

The marker came from the route of sweep_data[14]. Its new access to the pin
A2 of u_dot_unit/_11115_ lands one M2 track higher than in the main route
(62.487 um against 62.451 um), 8 nm across and 18 nm up from a VIA23
enclosure of the held net u_dot_unit/net2815. The router does not report it.
An obstruction over the marker left the router at 3 violations for 64
passes, because it keeps its access point to the pin, and the seeds 1 to 3
gave the same route. Freeing net2815 as well moved the marker to a corner
between net2815 and another held net. With the signal nets of every cell
within 1 um free, the router cleared it and rerouted 10 of them.

So the stage holds every clock net and every net more than about 1 um from a
marker of its own route, and the log names each net that it freed and
rerouted. A marker against a clock net would leave the clock net held, and
the stage then fails at its last check rather than move it.

Sign-off
--------

``signoff run signoff/talca_wfs.toml`` on the final block: SIGNOFF PASS,
29 checks passed. Setup +11.1 ps at SS, hold +8.4 ps at FF, port registers
within 22.4 ps of the mean arrival, clock skew 47.7 ps, clock pin slew
37.3 ps, IR drop 0.445%, power 66.4 mW at TT, 39,458 cells placed, 280,148 um
of wire.

Not checked
-----------

- Whether a marker of the ECO route can lie against a clock net. None did in
  run 13, and the stage fails in that case.
- The run is not one make from empty. Stages to the fill came from a build
  of 7fb16e7 on this machine, whose figures before the ECO differ from run
  12's on the earlier machine (setup +6.7 against -4.0 ps before the swaps),
  so run 12's build does not repeat here.
