Run 10: an ECO stage that adds cells on the routed block
========================================================

The ECO stage swaps cells between LVT and SLVT only, so it cannot add the
delay that run 10b's last two hold misses need. Trials of a stage that adds
hold buffers and resizes cells, with an incremental global route and a
detailed route of the changed nets, ran on a copy of run 9's routed database
with a hold margin of 8 ps (48 hold buffers, 26 resized cells, 165 changed
nets). Neither has been put into the flow.

With the guides of untouched nets cleared, the router still ripped up and
rerouted every net with wires in its first iterations, and stalled at 228
violations after five iterations (over an hour at four threads). With every
untouched net held as a special net for the route, 19 of the 28 markers left
after the third iteration set a new net against an untouched M2 or M3 wire,
most within 1.3 um of a new hold buffer::

    Short net:net6363 | net:net6822 (33.331,123.966)-(33.431,123.984) M2

The new buffers were legalized into gaps that untouched wires cross, and
those wires block their pins. Freeing the nets whose low-metal wires cross a
changed cell brought the route to 844, 95, 72, 37, 30 and 8 violations in
25 minutes, after which the session ran out of memory before writing the
database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Violations by iteration
     - Result
   * - guides of untouched nets cleared
     - 165
     - 629, 245, 236, 229, 228
     - stopped
   * - untouched nets held, cell area freed
     - 157 freed
     - 844, 95, 72, 37, 30, 8
     - no database (out of memory)

Not run: check_placement, a fresh extraction and the spoiled-wire comparison
of a result, since none was written.

Further trials on run 10b
-------------------------

Two more forms ran on run 10b's routed database (5_3_fill.odb) at four
threads. The swap-only step ran first and left hold at -8.5 ps from a fresh
extraction. The repair then added 31 hold buffers with an 8 ps margin (62
changed nets). The 92 nets whose M3-and-below wires crossed a new buffer were
freed too, so 154 nets were routed.

With every other net held as a special net in the same session, the route
reached 0 violations in 14 minutes (260, 38, 24, 1, 1, 0), and then failed
inside the router's write-back, twice, at the same step::

    odb::dbITerm::setAccessPoint <- drt::io::Writer::updateDbAccessPoints <- Writer::updateDb <- TritonRoute::endFR

Pin access covered only the regular nets, and the router wrote access points
for pins of held nets that it had never accessed. The earlier out-of-memory
end was most likely the same fault. Clearing the stored access points before
the route stopped the crash, but the write-back then removed the held nets'
wires (40,893 nets left unrouted).

In a scratch session read from the patched DEF, with the held nets as
special nets, the same 154 nets routed to 0 violations in 18 minutes (246,
36, 13, 1, 1, 0) and their wires were copied back into the database. The
result passed check_placement, the wire comparison (119 nets changed, all
among the 154) and the antenna check, and read +9.7 ps setup and +8.1 ps hold
from a fresh extraction. It failed the router's DRC check of the whole die
with 21 markers that the input does not have, all corner spacing between a
rerouted net and a held one::

    Corner Spacing on M2 at (91.7920, 84.9420) - (91.7950, 84.9600): u_dot_unit/_01549_ u_dot_unit/net2887

The router does not check corner spacing against special-net wires, so its
own count of 0 did not cover them. A second route of the 36 nets named in
the markers cleared those 21 and made 14 new ones. Note that the routed input
alone has 471 markers in the router's own check, which sign-off's drc does
not count, so the stage is judged on markers that the input does not have.

.. list-table::
   :header-rows: 1

   * - Form
     - Nets routed
     - Violations by iteration
     - Result
   * - held nets, same session
     - 154
     - 260, 38, 24, 1, 1, 0
     - router crash in its write-back
   * - held nets, access points cleared
     - 154
     - 0 at the end
     - held nets' wires removed
   * - held nets, scratch session from the DEF
     - 154
     - 246, 36, 13, 1, 1, 0
     - database written, 21 new corner-spacing markers
   * - second route of the marked nets
     - 36
     - not kept
     - 14 new markers

The flow's ECO stage stays swap-only. Not tried: freeing both nets of every
new marker until none is left, and keeping the held nets near the new cells
as regular nets in the scratch session. The stage's time on an idle machine
is not known, because every trial shared the machine with a detailed route.

Rounds on the new markers
-------------------------

Each round freed both nets of every new marker (clock nets aside), routed
them in the scratch session and copied their wires back, and then checked
the whole die:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets freed
     - Violations by iteration
     - New markers after
   * - stage
     - 154 routed
     - 246, 36, 13, 1, 1, 0
     - 21
   * - 1
     - 36
     - 223, 29, 11, 0
     - 14
   * - 2
     - 18
     - 129, 24, 4, 1, 1, 0
     - 3
   * - 3
     - 6
     - 31, 1, 0
     - 2

After round 3 the database passes check_placement, antennas and the wire
comparison, and reads +9.7 ps setup and +8.1 ps hold from a fresh
extraction. The two markers left are those of round 1 again::

    new Corner Spacing on M2 at (46.4990, 38.2320) - (46.5020, 38.2500): batch_pop u_slope_unit/_2211_
    new Corner Spacing on M3 at (92.9700, 53.7890) - (92.9880, 53.7920): u_dot_unit/_02840_ u_dot_unit/net2887

batch_pop and u_dot_unit/net2887 swap between two routes, each time against
a different held net, because only the newest pair is freed. Freeing every
net that a marker net has met in earlier rounds (eight nets here) has not
been run. Round 1 also rerouted one clock net, which the stage otherwise
holds.

Stepped route on the clean build (run 11)
-----------------------------------------

A further form ran on the routed database of the clean build of commit
f724c9c (5_3_fill.odb) at four threads. The swap step made 53 cells and one
clock leaf buffer SLVT and left hold at -7.1 ps. repair_timing -hold with an
8 ps margin then added 34 hold buffers, and removed the wires of the 34 nets
that it split itself, so the router had 68 nets to connect, all with guides.
No DRT-1231 stop occurred.

The stock incremental form (fillers removed, unchanged cells locked around
detailed_placement, global_route -end_incremental, detailed_route) assigned
tracks for the whole die again and left 621 violations after its first pass
of 18 minutes, mostly M1 and M2 spacing, like the stalled trial above. It
was stopped. A stepped route (detailed_route -single_step_dr, one pass in
the stock first mode, then passes over the markers alone with drt::step_dr)
went 621, 43, 1, 1, 0 in 44 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Input
     - After the stepped route
   * - Router's violations by pass
     - -
     - 621, 43, 1, 1, 0
   * - Whole-die markers of the router's own check
     - 517
     - 508 (13 gone, 4 new)
   * - Nets whose wires changed
     - -
     - 399 (34 split, 365 untouched, 105 of them clock nets)
   * - Setup at SS, hold at FF, fresh extraction (ps)
     - -11.9, -11.6 (swap step's input)
     - +4.4, +6.5

check_placement and the antenna check passed. The four new markers are
end-of-line spacing on M4 at (91.11, 87.79) on u_dot_unit/net2874, a net
that the ECO did not touch but the router rerouted. Not run: the GDS, and
sign-off of the result, because the stage's database came from a build in
another checkout whose stamps did not match. The stage still reroutes
hundreds of untouched nets, clock nets among them, which a [frozen] run
would count. The flow's ECO stage stays swap-only.

Run 12 put the stepped route into the flow's ECO stage, with a final pass of
flavour swaps on a fresh extraction, and took its result through GDS and
sign-off (eco_r12_hold_buffers.rst).
