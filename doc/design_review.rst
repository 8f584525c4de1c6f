=======================
Talca-WFS design review
=======================

The architecture was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case, every one
but finding 20 changed the plan, and the block specification describes the
design after the change. Findings 12 to 15 concern the unit interfaces and
the register ring and were settled when those interfaces were fixed.
Findings 16 to 20 were found on the first routed block and its pair (run 9).
They concern the hand-off views, the pair's constraints and power analysis,
the clock tree and the size limit. Findings 21 to 23 were found when the plan
for release 1.1 was reviewed after run 12. They concern the coefficient port
at the start of a core reset, the way release 1.1 is built, and the route of
the ECO stage. Finding 21 changed the specification's wording only, and the
RTL stays as it was.

Instances are counted from the west end of the row, 0 to 7. Testbench runs
are named by their plusarg, and runs of the pair testbench are marked as
such. Sign-off checks are named by the check they make. Every testbench run
checks the ports in reset and the two-cycle pass-through of every chain, with
the RTL's assertions active.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Result-chain back-pressure. With back-to-back frames in a row of
       eight, instance 7 must pass 1,792 upstream results before its own
       find empty slots. Its output pass then holds the next frame's first
       sweep for about 1,560 cycles, the three-entry batch queue overflows,
       and pix_in cannot be stopped.
     - high
     - A minimum gap between frames in a row of eight (frame rules of the
       specification). A batch that finds the queue full is dropped and sets
       the sticky overflow bit.
     - ``+test=upstream`` with 1,792 upstream results per frame, first with
       the gap (results exact), then without it (overflow bit set, every
       frame exact or absent, abandoned_frames equal to the missing frames),
       then a recovery frame. ``+test=workload`` keeps back-to-back frames
       on a single instance.
   * - 2
     - Accumulator read parity. An output pass that trails the final sweep
       by a fixed odd distance loses that distance as soon as it waits for
       a late gain update, a full result queue or one cycle of table
       arbitration. Half of the phases then put two reads on one bank's
       single read port.
     - medium
     - One read arbiter per accumulator bank. The sweep wins, and the output
       pass reads when the sweep reads the other bank or none.
     - ``+test=stalls`` with upstream bursts at random phases during the
       final sweep and near the end of the output pass. ``+test=ring`` with
       a table init just before a final sweep, which delays the pass. The
       assertion that no bank gets two reads in one cycle.
   * - 3
     - Mode-table read-modify-write. The table macro has one port and no
       write mask. A gain update reads entry 100, a ring write of a new
       offset to entry 100 lands in the next cycle, and the update writes
       the old offset back. The ring write is lost without a trace.
     - medium
     - Ring accesses to the table wait while a gain update or table init
       runs. The interface specification gives the outcome.
     - ``+test=ring`` with table writes during two gain updates, read back
       and used by the next frame.
   * - 4
     - Partial last batch. With N = 33 and back-to-back frames, each frame
       needs nine sweeps (2,304 cycles) in 2,112 cycles of pixels. The
       latency grows from 478 to 670 to 862 cycles, and the queue
       overflows near frame 4.
     - medium
     - A minimum gap after a frame whose N is not a multiple of 4, sized
       to the quads that its last batch lacks (frame rules).
     - ``+test=cases`` (case n33) with that gap, latency within the limit in
       every frame. ``+test=stalls`` with N = 64 to 67.
   * - 5
     - Mode-table word width. An exact offset for 5,000 to 16,384 quads needs
       45 to 47 bits. Next to the 16-bit compensation no room is left for a
       probe's filter state.
     - medium
     - The table word holds a 48-bit offset and the compensation. The
       probes' filter state is kept in flops of the gain estimator, and the
       specification records the departure from the requirement.
     - ``+test=corners`` (case offsets) with offsets near plus and minus
       2^46, checked against the reference model.
   * - 6
     - Coefficient alignment after a core reset. With rst_core_n alone at
       word 100 of a sweep, the block empties its banks while the
       coefficient source carries on, and every later frame multiplies
       shifted coefficients without any error. coef_ready, registered with a
       synchronous reset, also accepts one word in the first cycle of reset.
     - high
     - New input coef_first on a frame's first word. After a core reset the
       buffer drops words until coef_first and the pixel port waits for a
       frame boundary (refined by finding 12). Handshake outputs are forced
       low from the first cycle of reset.
     - ``+test=realign`` with a core reset in mid-sweep while both streams
       go on, zero slopes in the first processed frame and every later frame
       exact. ``+test=resets`` with a quad, an upstream result and a ring
       request in the first cycle after each reset. The port checks of every
       run (no transfer in reset).
   * - 7
     - Reset through clock gates. With synchronous resets a gated unit
       (output unit, gain estimator) sees no clock edge during reset and
       keeps its power-up state. A netlist run from a random start can send
       a junk result, and a four-state run shows X.
     - medium
     - Every clock-gate enable is ORed with the domain's reset. Each reset's
       minimum length is given in edges of every clock that it clears.
     - ``+test=resets`` with both resets at their minimum lengths. signoff
       gatesim, which runs the testbench on the netlists from random start
       states.
   * - 8
     - Ring handshake and one-domain resets. With a toggle handshake,
       rst_ring_n alone returns req to 0 after an odd number of accesses,
       and the core performs a spurious access with reset data. rst_core_n
       alone makes the core repeat the last access, and a ring request
       during a core reset is accepted.
     - medium
     - Four-phase handshake that returns to idle on both sides after either
       reset. A synchronized core-in-reset flag lets the ring node answer
       requests for the core with status 10.
     - ``+test=resets`` with each reset alone and both together in every
       ring cycle (0 to 17) of a transfer, and a ring request in the first
       cycle after each reset ends. ``+test=ring`` with a core reset during
       an outstanding transfer and a request during a core reset (status
       10), and a ring reset that drops a waiting table write.
   * - 9
     - Shortest frame. With N = 32 in a row of eight, the chain needs the
       whole 2,048-cycle frame for its 2,048 results, so the gain update of
       frame N cannot finish before the output pass of frame N+1.
     - medium
     - A lower bound on the frame length (frame rules).
     - ``+test=gain`` (cases gain and gain_window2) at N = 64, with windows
       of one and two frames. Gains from frame N apply to frame N+1.
   * - 10
     - Dot stage D2. Booth selection and 13 XOR levels from 72 rows to four
       take about 1,010 ps at SS on LVT, with derate, setup and uncertainty,
       while D3 leaves 240 ps unused. Closing D2 by threshold voltage would
       put about 5,500 cells on SLVT for one stage.
     - medium
     - The Booth digits of the slopes are recoded once per sweep and their
       negation increments summed into a ninth row, so D2 holds only the
       selection and three levels of 4:2 compressors down to eight rows. D3
       compresses the nine rows to two, and the final adder has its own
       stage, at the cost of one cycle of latency.
     - signoff slack at SS, with the SLVT share.
   * - 11
     - IR split. A block fed over its own top straps drops about 0.2%, while
       a chip grid fed from bumps at a 50 um pitch drops 1.3% to 2.7%. The
       first split (2.5% to the block, 0.5% to the pair) gave the margin to
       the wrong level.
     - medium
     - Split reversed, with the pair's supplies fed at M9 source points on
       the bump pitch (specification, Power).
     - signoff ir at both levels, with the pair's power sources at the bump
       pitch.
   * - 12
     - Core reset in the last 16 quads of frame K while the coefficient
       buffer already holds the first sweep of frame K+1. The reset loses
       that sweep, the pixel port runs frame K+1 after the boundary of frame
       K, and the buffer, having dropped words up to the next coef_first,
       pairs frame K+1 with the coefficients of frame K+2. Every later frame
       stays shifted.
     - high
     - After a core reset the pixel port first waits until a coef_first word
       has been accepted, then for the next frame boundary, and runs from the
       frame after it.
     - ``+test=realign`` with the reset in the last 16 quads of a frame and
       the next frame's first word buffered, later frames exact.
   * - 13
     - One dropped batch. Its sweep stays in the coefficient buffer, so every
       later batch, in this frame and in every later one, meets the sweep
       meant for the batch before it.
     - high
     - The frame is abandoned (no output pass, no results). The dropped
       batch's sweep is skipped through the skip count of the queue's tail
       entry, and the dot unit pairs first batches with first sweeps,
       discarding whichever is left over. Every sweep but a final one trails
       a pending output pass, so a sweep that follows a dropped first batch
       cannot add into modes that the pass has not read.
     - ``+test=overflow`` with the first, a middle and the last batch of a
       frame dropped (overflow bit, abandoned_frames, later frames exact).
       ``+test=pairing`` with an extra sweep, a missing sweep and both in
       one frame (later frames exact).
   * - 14
     - Ring addressing. The eight instances are identical, so no node can
       hold an address of its own and the first node would take every
       request.
     - high
     - Hop-count addressing. A request's hop field is decremented by each
       node it passes and taken at 0. A response's hop field starts at 0 and
       is incremented by each later node, which identifies the responder.
     - ``+test=ring`` with forwarded traffic whose hop fields change. The
       pair testbench's ``+test=workload``, with both instances addressed
       through one ring.
   * - 15
     - Ring request at a busy node. A request reaching a node whose previous
       transfer is still outstanding had no stated outcome. It could be
       lost, overwrite the held request or stall the ring.
     - medium
     - One outstanding request per node. A request at a busy node is turned
       into a retry response in its own slot. A response that is not ready
       in the request's slot takes the next free slot.
     - ``+test=ring`` with requests at a busy node, answered with a retry in
       their own slot.
   * - 16
     - Outputs gated with the reset. coef_ready and the valid outputs passed
       an AND gate with the domain's reset after their register, which gave
       each a second, faster launch path from the reset synchronizer. The
       block's Liberty views hold one clock-to-output arc a port, taken from
       the late path, so the pair's hold checks into the east instance read
       an arc up to 183 ps slower than the early path (pix_out_valid at SS).
     - high
     - Every output is driven by one register with no gate after it. The
       reset clears the handshake output registers at the first clock edge
       of reset. A coefficient word taken at that edge is discarded with the
       words before the next coef_first, which replaces the forcing of
       finding 6 for that one edge (specification, Resets).
     - ``make liberty-check`` at SS, TT and FF, early and late
       clock-to-output of every output. ``make flat-timing``, hold at FF
       across the abutment.
   * - 17
     - Pair budgets at one latency. The pair has no registers, so its port
       budgets count from the clock arrival at the blocks' port registers.
       One arrival figure for every corner is kind at some corner. In run 9
       the blocks' mean port-register arrival alone is about 108 ps shorter
       at FF than at SS, so the SS figure used at FF puts the external
       launch of pix_in_valid that much after the clock of its capture
       register and hides as much of a hold miss. The FF figure used at SS does the same to input setup
       and output hold. A virtual clock that the uncertainty commands do not
       name also times its ports without the 28 ps and 8 ps of uncertainty.
     - high
     - The pair's constraints carry a named virtual clock with the locked
       uncertainties and an early and a late latency at each corner, the
       pair's clock tap plus the blocks' mean port-register arrival at that
       corner.
     - signoff slack of the pair at SS, TT and FF. ``make flat-timing`` in
       both modes, which times the same ports against the registers
       themselves.
   * - 18
     - Drop at two levels. The pair's ir check counted the pair's own cells
       only, with none of the two instances' current, so its figure bounds
       nothing of the chip grid's share. In the block VSS
       dropped about 28% more than VDD at the even accumulator bank,
       although both rails carry the same current, which points to a fault
       of the grid rather than of the load.
     - medium
     - The pair's ir check counts the power of both instances and feeds
       each bump at the source points under its pad. The block's grid is
       corrected where VSS differs from VDD before its share is judged
       again.
     - signoff ir at both levels.
   * - 19
     - Deepest subtree on port registers. The coefficient input registers
       (u_coef_buffer/word_data) sit behind the coefficient clock gate,
       whose subtree is the deepest of clk_core. In run 9 the same sinks set
       the latest insertion, the skew and the port register farthest from
       the mean, all three beyond the specification's limits. Trials with
       cloned gates and larger buffers moved the latest sink by 16 ps at
       most.
     - medium
     - The tree is designed from the corner pin instead of tuned: a trunk of
       the project's own, balanced taps, and the port registers balanced as
       one sink group near the mean arrival (specification, Clocking).
     - ``make check-clock``, which reports insertion by sink group. signoff
       clocks at SS, TT and FF.
   * - 20
     - Cell ceiling. The locked cell limit of 78,000 lets synthesis hold
       about twice the cells that the fixed die takes at the floorplan's
       utilization, so the size check alone would pass a netlist that the
       outline cannot hold.
     - low
     - None. The ceiling is twice the planned size of about 39,000 cells to
       allow for synthesis settings. The outline goal (die area at most
       22,200 um2) and the floorplan check bound the size.
     - The die_area_um2 goal of signoff. ``make check-floorplan``.
   * - 21
     - Gating coef_ready with rst_core_n. The pin is asynchronous to
       clk_core, so a gate cannot stop the transfer that it aims at. A fall
       shortly before an edge reaches the fabric after that edge, and the
       word is still taken. A fall a little earlier changes coef_ready inside
       the setup and hold window of the fabric's register that samples it,
       which has no synchronizer and can go metastable.
     - high
     - No gate and no ECO. coef_ready stays a registered output. The
       specification defines the start of a core reset at the coefficient
       port as the first clk_core edge that samples rst_core_n low. The word
       offered at that edge is discarded with every word before the next
       coef_first, and coef_ready is low from the next edge until the reset
       ends (specification, Resets).
     - ``+test=resets`` and ``+test=realign``, with every core reset in
       mid-traffic and coef_valid high at its first edge, and the check of
       every run that no word is taken after that edge until the reset ends.
       ``+test=resets`` with a coef_first word taken at the first edge,
       which leaves coef_seen at 0.
   * - 22
     - Correcting the router's own DRC markers at their cause before an ECO
       on the released database. The correction changes the frozen flow, so
       make builds another base database, the clock trunk moves, and the
       ECO's comparison with the frozen design either fails or is made
       against a database that was never signed off.
     - high
     - Release 1.1 is not an ECO. It is a full build of the mended RTL with
       the flow's corrections, signed off anew at both levels.
     - ``make signoff`` from a clean checkout at both levels, and the
       router's whole-die check on the routed block (runs/release_1.1.rst,
       run 15b; the clean builds of the frozen RTL in
       runs/route_r14_eco_swaps.rst).
   * - 23
     - Route of the changed nets in the ECO stage. A route that may also
       change the neighbours of the changed nets reroutes clock nets with
       them, so a clock tree that must stay as it was fails its comparison,
       and the pair's port latency table moves. In run 12, 7 hold buffers
       and 3 swapped cells changed the wires of 244 clock nets, all 25 nets
       of the clock trunk among them.
     - medium
     - From release 1.1 on, the ECO stage holds the wires of every clock net
       and routes only the nets that it changed. Where its own route leaves a
       marker of the router's whole-die check against another net, the signal
       nets of the cells within 1 um are freed for one more route, clock nets
       still held, and the round is kept only where it lowers those markers.
       The wires of every net are compared before and after the stage, and
       the stage fails on any clock net rerouted. Since run 14b the repair
       pass swaps flavours only and routes nothing, because the route of its
       hold buffers left corner-to-corner spacings against held wires that
       sign-off's drc failed (run 14a).
     - The ECO stage's log of rerouted nets (run 13: 0 of 732 clock nets,
       10 signal nets freed at one marker; run 14a: 0 of 732, 16 nets routed
       by the stage; run 14b: no net's wires changed), ``make
       eco-wires-test``, and ``make check-clock`` on its result.

The review found no fault in the 8-MAC and 128-bit rates, the single-port
coefficient banks, the widths of the product sum and the accumulator, the
SRAM read stage, the 48-bit accumulate stage, the seven-stage output multiply,
the port budgets with registered ports, the macro area and orientation, the
pin counts per edge, or the single-frame latencies.
