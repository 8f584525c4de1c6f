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
