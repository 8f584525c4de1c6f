Run 14: the first clean build of release 1.1 and the ECO stage that swaps only
===============================================================================

This clean build of the frozen RTL stopped in the ECO stage, and the build
resumed from the same folder after the stage was corrected is run 14, which
is not a clean build. Release 1.1 was later built from the mended RTL (run
15, release_1.1.rst). This record gives both and compares run 14's figures
with those of run 13.

The clean build
---------------

``make signoff`` ran from a clean clone of commit 38b17f5, with an empty
build folder on a machine that held no other build, started at 21:15 UTC,
at eight threads a route (the flow's fixed count). It was alone on the
machine up to the ECO stage. Stage times (build/talca_wfs/stamps/times.txt):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 201 s
   * - floorplan, scan swap, macros, pins, taps, grid
     - 99 s
   * - global placement, scan stitching, repair, detailed placement
     - 454 s
   * - clock tree
     - 115 s
   * - global route
     - 743 s
   * - detailed route
     - 7,631 s (2 h 7 min; 12,731, 1,805, 1,214, 46, 3 ... 0 violations)
   * - fill
     - 22 s

The stages to the fill took 2 h 34 min. Before the ECO stage the flow's
extraction read setup -4.0 ps at SS and hold -3.5 ps at FF, the figures of
run 12 on the earlier machine; run 13's build of 7fb16e7 on the machine of
that time read +6.7 and -3.1 ps.

At 00:17, during the ECO stage's first marker round, the clone was
fast-forwarded to commit a9f995f. Its one flow change is to the class round
of eco_reroute.tcl, which had not run yet: read as a Tcl list, a line of the
class round's marker list lost the backslashes of escaped names
(sweep_data\\[4\\]), and the round would have stopped on the first such
marker. The other change since 38b17f5 adds unit tests to CI.

The ECO stage then stopped at 00:38, 3 h 23 min after the start, at its last
check: the marker rounds had left 34 markers of the router's whole-die check
against the nets that the stage routed or freed, all of them Corner Spacing
between two nets.

.. list-table:: ECO stage of the clean build
   :header-rows: 1

   * - Step
     - Result
   * - before, fresh extraction
     - setup -4.0 ps at SS, hold -3.5 ps at FF
   * - swaps
     - 22 cells to SLVT for setup, 2 clock leaf buffers to SLVT for hold,
       1 driver to SLVT for slew; setup +5.7 ps, hold -0.8 ps
   * - repair
     - 10 new or resized cells, 23 nets to route, route 0 violations
   * - check of the repair pass
     - 527 markers, 4 against the stage's nets (Corner Spacing on M2 and M3)
   * - marker round 0 (3 nets, 135 neighbours free)
     - 534 markers, 12 against the stage's nets
   * - marker round 1 (10 nets, with their neighbours)
     - 562 markers, 34 against the stage's nets; Corner Spacing 40, 47, 67

Each route that frees nets adds corner spacings between nets that the
router's passes do not report, so the rounds moved away from zero. The make
then went on to the pair, which started the ECO stage again, and the build
was stopped at 00:39.

Run 14a: the ECO route of hold buffers
--------------------------------------

Commit ec4f158 changes the ECO stage only (flow/talca_wfs/eco_markers.sh): a
marker round is taken only where the check after it reads fewer markers
against the stage's nets, the first round not taken ends them and its freed
nets are struck from the list, and the markers left are counted in the log.
The class rounds run with ECO_CLASS_ROUNDS=0 (Makefile, eco target), for the
reason above. No stage before the ECO stage has an input that changed, so
``make signoff`` at ec4f158, started at 00:40 in the same folder, kept every
database to the fill and ran the ECO stage and everything after it:

- ECO stage 1,571 s: round 0 gave 12 markers against the stage's nets for
  4 and was not taken, so 4 Corner Spacing markers against the stage's nets
  were left (5_4_eco_markers_0.rpt). The final pass read setup +8.6 ps and
  hold +8.3 ps and had nothing to repair. The wire comparison with
  5_3_fill.odb: 16 nets' wires changed, all 16 routed by the stage, 0 of 732
  clock nets, 0 others.
- final report 95 s, GDS 33 s.

At 01:11 the make was stopped at the start of the block's sign-off, and
``signoff run signoff/talca_wfs.toml -j 6 --record`` ran beside ``make views
pair``; the figures that it recorded were not kept. Sign-off failed on
exactly those markers::

    FAIL  routing      4 of 6 items passed, 924 s
        fail rules/Corner_Spacing/M2: 1 ...: sweep_data[4] and u_slope_unit/_0333_ at 36.961 81.675 um
        fail rules/Corner_Spacing/M3: 3 ...: sweep_data[4] and u_slope_unit/_0333_ at 36.963 81.673 um,
            u_output_unit/_0449_ and u_output_unit/_3508_ at 140.931 56.532 um,
            u_output_unit/_1396_ and u_output_unit/net2509 at 134.199 61.224 um
    FAIL  drc          3 of 5 items passed, 1237 s
        fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (36.96, 81.67)
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (140.93, 56.53), (36.96, 81.67)
    SIGNOFF FAIL talca_wfs (not signed off): 26 passed; failed: routing, drc

All other checks passed: setup +8.6 ps, hold +8.3 ps, 66.4 mW at TT,
278,960 um of wire. The 36 Corner Spacing markers that the detailed route
leaves between nets are not among sign-off's findings, in the strips and
windows that it checks; the four that the ECO route left are. The ECO route
holds every other net as special wires, and the router does not keep the
corner-to-corner spacing against them.

Run 14b: flavour swaps only
---------------------------

Commit bf5d2aa runs the ECO stage's repair pass with ECO_ROUTE_REPAIR=0: it
swaps cells between the LVT and SLVT flavours and adds no cell, so no wire
moves. In run 11, whose figures before the ECO stage and after the swaps
equal this build's, the swaps alone gave setup +5.7 ps and hold +3.5 ps at
sign-off. The ECO stage and all later steps ran again in the same folder
from 01:33.

The ECO stage took 440 s: the same 25 swaps as in run 14a (22 cells to SLVT
for setup, 2 clock leaf buffers and 1 driver), setup +5.7 ps and hold
-0.8 ps in the flow's extraction, no cell added, 523 markers on the repaired
block and none against a net of the stage, and the final pass changed
nothing. The wire comparison with 5_3_fill.odb: 0 nets' wires changed, 0 of
732 clock nets. Then ``signoff run signoff/talca_wfs.toml -j 6 --record``
ran beside ``make views pair``, then ``signoff run
signoff/talca_wfs_pair.toml -j 6 --record`` beside the checks' targets, each
target of ``make checks`` run by name::

    SIGNOFF PASS talca_wfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS talca_wfs_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table:: Run 14b against run 13, the README's figures before it
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14b
   * - Setup slack, worst mode and corner
     - +11.1 ps
     - +5.7 ps (SS)
   * - Hold slack, worst mode and corner
     - +8.4 ps
     - +3.5 ps (FF)
   * - Clock skew, sign-off; port registers from their mean
     - 47.7 ps; 22.4 ps
     - 51.2 ps; 25.0 ps
   * - Clock insertion and skew, project check (clk_core, SS)
     - 271.7 to 325.5 ps, 53.8 ps
     - 260.1 to 317.5 ps, 57.4 ps
   * - Clock pin slew at TT
     - 37.3 ps
     - 37.0 ps
   * - Hold buffers
     - 814, 9 of them from the ECO stage
     - 824 (203, 484, 137), none from the ECO stage
   * - Cells placed, cell area
     - 39,458, 5,429.8 um2
     - 39,449, 5,427.7 um2
   * - Wire length
     - 280,148 um
     - 278,952 um
   * - Static IR drop, power at TT
     - 0.445%, 66.4 mW
     - 0.445%, 66.4 mW
   * - SLVT share
     - 0.55%
     - 0.48% (191 cells)
   * - Pair setup and hold slack (sign-off)
     - +37.2 ps, +30.5 ps
     - +49.1 ps (coef_w_data[32]), +22.4 ps (scan_in_w[8])
   * - Pair IR drop, project check; pair power at TT
     - 1.41% VDD, 1.27% VSS; 133.1 mW
     - 1.42% VDD, 1.27% VSS; 133.1 mW

The pair's verdict is that of its second sign-off, on the pair built again
with the port latency table of run 14b (below); the first was stopped
before its verdict when flat timing showed the committed table to be off.
Both sign-off runs wrote their figures to runs/signoff.csv (``--record``).

The router's whole-die check
----------------------------

Before and after, on run 14b (``make check-route``; the ECO stage's own
checks for the databases before the final one):

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
   * - 5_4_eco_repair.odb (the detailed route and fill with the swaps)
     - 523
   * - 6_final.odb
     - 523
   * - the stock gcd, stock flow (check-route-stock)
     - 5

.. list-table:: Classes of the final block's markers beside the stock gcd's (build/checks/route_classes.log)
   :header-rows: 1

   * - Rule
     - Between
     - talca_wfs
     - stock gcd
   * - Lef58EolKeepOut
     - one net
     - 353
     - 3
   * - Metal Spacing
     - one net
     - 81
     - 1
   * - Corner Spacing
     - two nets
     - 36
     - 1
   * - Lef58SpacingEndOfLine
     - one net
     - 26
     - 0
   * - Min Width
     - one net
     - 14
     - 0
   * - Lef58EolKeepOut
     - two nets
     - 13
     - 0

check-route now fails where a class of the block is not one that the stock
block shows, and its bad-input test plants a short, which must be found and
must fail the comparison (it did: Short and Lef58EolKeepOut between nets on
M4, two classes not on the stock block). The three classes with 53 markers
stay open. The class rounds of the ECO stage, which would route those
markers' nets again with the signal nets within 1 um free, are set to none:
on the stock gcd, with an empty class list, one round took its 5 markers to 2
but turned one Corner Spacing between nets into two and was not taken, and
on the block each route that frees nets has added corner spacings between
nets (run 13: 36 to 137 for 192 nets; the clean build: 40, 47, 67), which
sign-off's drc judges where they lie against a held wire (run 14a).

The project's checks
--------------------

Every target of ``make checks`` ran on run 14b, by name, in the checks
target's order, in three groups beside the sign-off runs
(logs in build/checks and the make output):

- passed: scan shift simulation, clock insertion and skew (clk_core 260.1 to
  317.5 ps, 57.4 ps; clk_ring 106.7 to 139.8 ps), outline and utilization
  (57.68%), west and east pin matching, SLVT share (0.48%), the stock gcd's
  check (5 markers), the Liberty check with the late and early views (1,624
  figures of 406 ports within 10 ps at each corner), the four-state reset
  check of both levels, the pair's IR drop (1.42% VDD, 1.27% VSS), the pair's
  configuration (66.4 mW an instance, as the block's sign-off reads), and
  every bad-input test;
- failed: check-route, as above;
- flat timing of the pair failed first on the port latency table of run 13
  (clk_core at the registers up to 18.3 ps from it at SS, limit 5 ps), since
  run 14b's tree is the clean build's and not run 13's. The table was written
  again by ``make port-latency`` (commit 12d19e0), the pair was built again on
  it (placement and final stages; the route's inputs were unchanged) and
  signed off again, and flat timing then passed: whole pair +5.7 ps setup at
  SS and +8.3 ps hold at FF, across the abutment at least +273.5 / +141.9 ps
  (pixel), +360.4 / +109.3 ps (result), +4,608.0 / +77.7 ps (ring), both
  modes.

Not run or not met
------------------

- One clean ``make signoff`` of a release commit: the clean build stopped in
  the ECO stage, and run 14 resumed it. Release 1.1 is not made.
- ``signoff run --release`` on either level: signoff/pending lists
  check-route.
- The router's whole-die check: 53 markers in three classes that the stock
  gcd does not show.
- The ECO stage's hold buffers: set off, since their route left
  corner-to-corner spacings that sign-off failed; the hold margin is +3.5 ps.
