Run 10: registered outputs and the pair's bench
===============================================

The handshake outputs (coef_ready, pix_out_valid, res_out_valid,
ring_out_valid) were ANDed with the reset after their registers, which gave
them a second launch path from the reset synchronizer. The block's timing
view holds one clock-to-output table an arc, from the late path, so the
Liberty check found the early clock-to-output up to 183 ps faster than the
view (pix_out_valid at SS). Each output now comes from its register alone,
and the reset clears that register at its first clock edge. coef_ready
resets to 0 and rises in the second cycle after the reset ends.

The block's bench judged each output against the reset state of the edge at
which it sampled it, and failed in six runs::

    ERROR cycle 18338: coef_ready high while the core is in reset

It now judges an output by the reset state of the edge before, that of the
register that drives it: at the first reset edge the outputs are checked as
normal traffic, and from the next edge until the reset ends they must be
low. +test=resets checks that a word offered in the first cycle after a core
reset is taken exactly one edge later, and that a coef_first word taken at
the first reset edge has no effect. Each new check failed on a copy of the
RTL with the old gated outputs, coef_ready reset to 1, coef_ready one cycle
late, ring_out_valid without reset, and a buffer that keeps the word of the
first reset edge. The four-state reset check takes each handshake output as
known from its own clock's first edge in reset (ring_out_valid was unknown at
core cycle 2, before the first clk_ring edge).

The pair's bench is now the block's bench compiled for the pair, with
+node=0 or +node=1 choosing the instance under test while the other passes
traffic on. Six tests run on each instance. +test=ring reads every register
twice after its write and, at the pair, the other instance's whole map, and
+test=overflow adds a pause 200 cycles shorter than the dropping ones, so
three batches queue without a drop.

.. list-table:: Sign-off bench, coverage and mutants
   :header-rows: 1

   * - Level
     - Check
     - Before
     - After
   * - talca_wfs
     - bench
     - 6 of 12 runs fail
     - 12 of 12 pass
   * - talca_wfs
     - coverage
     - not run
     - 99.1% lines, 97.7% branches
   * - talca_wfs
     - mutants
     - not run
     - 30 of 30, 20 of 20
   * - talca_wfs_pair
     - bench
     - 1 run
     - 12 of 12 pass
   * - talca_wfs_pair
     - coverage
     - 80.8% lines, 73.7% branches
     - 99.3% lines, 98.0% branches
   * - talca_wfs_pair
     - mutants
     - 17 of 30, 10 of 20
     - 27 of 30, 19 of 20

Four mutants survive at the pair. Three look unreachable with legal inputs,
which was reasoned and not proved: a coefficient bank's write enable stuck
at 1 (every bank is rewritten in full before it is read), quad_free stuck at
0 (the quad register frees within about 30 cycles, and quads come at most
one in 64), and the ring node's failed flag stuck at 0 while it waits for ack
to fall (the core-in-reset flag is still high one cycle later). The fourth,
the output unit's draining flag stuck at 0, is reachable: it needs an output
pass waiting behind a running one while the gain estimator runs, which no
test builds yet.
