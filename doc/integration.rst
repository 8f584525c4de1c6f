===========================
Talca-WFS integration notes
===========================

Placement in the row
====================

The controller chip holds eight instances of talca_wfs in one row. They are
placed from west to east by abutment, all in orientation R0, and each
instance starts where its west neighbour ends, with no gap and no cells
between them. The pixel stream, the result chain and the register ring then
pass from the east pins of one instance into the west pins of the next
without any wire of the chip. Instances are counted from the west end, 0 to
7. The level talca_wfs_pair places two instances the same way and is the
project's check of the abutment. No other orientation has been built or
checked.

The block width is a whole number of abutment steps of 1.728 um, the least
common multiple of the site width and of the M1 to M7 pitches, so each
instance of the row lands on the same sites and tracks as instance 0.
Instance 0 must itself sit on that grid. Its x offset from the origin of the
chip's rows and tracks must be a multiple of 1.728 um, and its y offset a
multiple of 8.64 um, the least common multiple of the row height and of the
M4 and M6 pitches. The pair places its instances 8.64 um from its die corner
for the same reason. Every signal pin is 0.192 um long and lies on the
platform's tracks of its layer.

.. list-table:: Outline and pins of the block's abstract (run 10c)
   :header-rows: 1
   :widths: 14 40 14 32

   * - Edge
     - Pins
     - Layers
     - Position from the block's south-west corner (um)
   * - Outline
     - 169.344 x 130.950 um, 98 abutment steps wide
     -
     -
   * - West, east
     - 127 on each edge, from south to north: ring (41), pixel stream (50),
       result chain (36)
     - M4, M6 alternating
     - y = 3.084 to 27.276, each east pin at the height and on the layer of
       its west twin
   * - North
     - 131 in two groups: coef_valid, coef_first and coef_data[63:0], then
       coef_data[127:64] and coef_ready
     - M5, M7 alternating
     - x = 32.796 to 45.264 and 88.716 to 101.004
   * - South
     - clk_core
     - M5
     - x = 2.076
   * - South
     - rst_core_n, scan_mode, scan_en, scan_in[8:0], scan_out[8:0], clk_ring,
       rst_ring_n
     - M5, M7
     - x = 4.092 to 12.540
   * - Supply
     - VDD and VSS straps (see `Power`_)
     - M9
     -

The outline is that of the RTL freeze and does not change from run to run.
The project's pin check matches each west pin with its east twin, and the
pair's floorplan stage checks that every net between its two instances joins
an east pin to a west pin on the same layer and height. The results of both
are in `Views and what they were checked against`_.

Keep-outs
---------

The block's cells and rows stay 1.08 um inside its outline on every edge, so
abutted instances need no spacing and no halo of the chip. The chip places no
cells inside the outline. The abstract obstructs M1 to M8 where the block has
metal, and on M9 it holds only the supply pins, on which the chip's
straps land. Chip signals routed across the block on M1 to M7 have not been
tried. The chip's logic that drives the outer ports of the row and the
north and south pins of each instance belongs outside the outline, as the
pair's port buffers do in its 8.64 um margin.

Clocks
======

clk_core enters each instance at its south-west corner, and the chip's clock
tree ends at that pin. The block's tree takes the clock from the pin to
the registers and memories. clk_ring enters on the south edge and is
asynchronous to clk_core, so the chip needs no phase relation between them.
clk_ring may stop outside a reset. The core runs on, and a transfer in
progress completes when the clock runs again.
The functional periods and the uncertainties are given in the Clocking
section of the block specification. In the shift mode both clocks run at
10 ns (100 MHz).

The Liberty views keep the block's clock insertion inside every arc, so a
chip timing run with the views needs no added latency for the block.
The chip's tree must still allow for the insertion below when it balances
the row against the chip logic that meets the north ports and the outer
ports of the row, because the block's port registers are clocked near their
mean arrival. Between neighbours the pass-through nets run from the output
registers of one instance to the input registers of the next, so a
difference between the clock arrivals at the two instances' pins is taken
directly off the abutment slacks in `Timing across the abutment`_. The
pair's clock tap drives both instances from one branch point over branches
of equal length and is checked to keep them within 5 ps of each other.

.. list-table:: Clock insertion from the pin (run 15b)
   :header-rows: 1
   :widths: 13 9 22 22 17 17

   * - Clock
     - Corner
     - Earliest and latest sink, as characterised for the views (ps)
     - Latest sink, project's clock check (ps)
     - Mean at the port registers, sign-off (ps)
     - Port register farthest from that mean, sign-off (ps)
   * - clk_core
     - SS
     - 217.0 to 306.0
     - 323.8
     - 280.8
     - 19.4
   * - clk_core
     - TT
     - 175.4 to 246.3
     - not measured
     - 221.5
     - 17.7
   * - clk_core
     - FF
     - 151.2 to 212.0
     - 222.2
     - 187.9
     - 17.3
   * - clk_ring
     - SS
     - 86.4 to 101.1
     - 128.6
     - 113.6
     - 5.9
   * - clk_ring
     - TT
     - 67.1 to 79.6
     - not measured
     - 84.2
     - 5.1
   * - clk_ring
     - FF
     - 55.6 to 66.5
     - not measured
     - 67.4
     - 4.7

The three measurements differ in what they count. The views count from the
clock edge at the pin with a 20 ps input transition and no derate. The
project's clock check (``make check-clock``) takes the late arrival with the
5% derate and counts through the BUFx4 driver that the constraints give the
clock port. Sign-off's clocks check gives the mean over the port registers
and the largest distance of one of them from it. The latest clk_core sinks
are coefficient input registers (word_data), although they hang one stage
early from the quadrant buffer; why their branch is the slow one in run 15b
was not traced. At SS other coefficient input registers are the port
registers farthest from the mean, on the early side.

Timing across the abutment
--------------------------

The pair's flat timing (``make flat-timing``) reads the routed netlists and
parasitics of both levels and times the paths between the two instances
against the registers themselves, in both modes. The shift mode has the same
hold slack at every group and at least 683 ps of setup slack (run 15b).

.. list-table:: Flat timing of the pair on the block of run 15b, functional mode
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Pixel stream, west instance to east instance
     - +302.3
     - +69.7
   * - Result chain, west instance to east instance
     - +504.8
     - +66.4
   * - Register ring, west instance to east instance
     - +4,620.3
     - +67.9
   * - Coefficient ports of either instance
     - +36.6
     - +33.9
   * - Scan ports of either instance
     - +207.6
     - +26.0
   * - Whole pair
     - +3.4
     - +7.5

The pass-through paths between neighbours close with a wide margin at both
corners. The worst setup path of the whole pair lies inside one instance and
equals the block's own sign-off slack (+3.4 ps). The worst hold path in flat
timing lies inside one instance too, from a coefficient input register to a
coefficient bank's data pin, at +7.5 ps, while the block's own sign-off reads
+3.8 ps of hold at FF on an input port, whose budget the flat run replaces
with the neighbour's real path. The coefficient inputs, at the budget of the
port latency table, keep +36.6 ps. The per-group figures and worst paths of run 10c are in
the run record of the pair's flat timing (runs/pair_r10c_flat_timing.rst);
``make flat-timing`` prints them for the build at hand.

Resets
======

Each domain has an active-low reset pin, rst_core_n for the core and
rst_ring_n for the ring node. The chip drives them without synchronizing
them, because each instance's synchronizer turns the pin into a reset that
enters and leaves at a clock edge of the domain. Either reset can be
asserted alone, or both together in any order. Each pin must stay low for the
number of edges of both clocks given in the block specification (Resets,
Minimum lengths), so both clocks must run while a reset is asserted. With
scan_mode = 1 the synchronizers are bypassed and each reset follows its pin.

Every output of the block comes from a register, and the reset clears the
registers of the handshake outputs at the first rising edge of the domain's
clock after the pin falls. What each port does in reset and in the first
cycles after it is given in the interface specification (Resets at the
ports). For the row it means the following.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - While asserted
     - After release
     - What the chip does
   * - rst_core_n alone
     - coef_ready, pix_out_valid and res_out_valid fall at the first
       clk_core edge and stay low. At that one edge coef_ready can still be
       high, and a word taken there is discarded. Quads and results on the
       west pins are lost, so every instance east of this one sees no
       pixels and no upstream results for the length of the reset. Ring
       requests for this instance are answered with status 10.
     - The input registers take their first transfer at the fifth clk_core
       edge after the pin rises, or the sixth when the synchronizer's first
       flop resolves late. coef_ready rises in the second cycle after the
       reset ends. Requests still get status 10 until the core-in-reset flag
       has crossed to the ring node. The instance drops coefficient words up
       to the next coef_first and quads up to the next frame boundary, and
       its first processed frame has all-zero slopes.
     - Keeps both streams running, with the coefficient stream's lead
       longer than the reset. Writes the instance's registers again, because
       they return to their reset values. The mode table keeps its contents.
   * - rst_ring_n alone
     - ring_out_valid falls at the first clk_ring edge and stays low. Every
       ring slot that reaches this instance is lost, including the requests
       and responses of other instances. A request that this node had taken
       is lost with its response, and its write may have taken effect.
     - Slots that enter after the reset leave two ring cycles later.
       Requests for this node get status 10 for up to two ring cycles.
     - Sends again every request whose response did not return. Traffic on
       the pixel stream, the result chain and the coefficient stream goes
       on.
   * - Both
     - Both of the above.
     - Both of the above.
     - As for each reset alone.

A core reset of one instance alone leaves the instances east of it running
on a pixel stream with quads missing. The frame in which the reset falls
reaches them incomplete, and when its last quad is among those lost it runs
into the next frame. The chip therefore resets the row together, or
discards the results of those frames from the instances east of the reset
one. No run has simulated a reset of one instance in a row.

When all eight instances are reset together, each realigns by itself to the
next frame that both of its streams deliver whole (block specification,
Realignment after a core reset). Because every instance sees the same pixel
stream, they resume at the same frame when each coefficient stream keeps
its lead. After power-up the pixel source must send an alignment quad, a
single quad with pix_in_last = 1, once coef_seen reads 1 in all instances
and before the first frame.

Streams
=======

Pixel stream
------------

The chip's pixel source drives the west pins of instance 0, and each
instance forwards each quad east two cycles after it arrived. Every instance
therefore sees every quad, two cycles after its west neighbour. The east
pixel pins of instance 7 are left open. The stream has no ready signal, so
the source must keep the frame rules of the block specification (Frame
rules). In a row of eight two gaps apply, and the larger governs:

- the gap between frames, which lets the last instance insert its own
  results into the slots that the upstream instances leave free, since the
  chain carries the results of all eight instances, 2,048 a frame,
- the gap after a frame whose length is not a multiple of four, which gives
  back the quads that its partial last batch lacks.

Back-to-back frames are allowed only for a single instance with an idle
chain, never in the row.

Coefficient streams
-------------------

Each instance has a coefficient port on its north edge and takes the
coefficients of its 256 modes, so the chip delivers eight streams of 128
bits a cycle, each with coef_valid and coef_ready. coef_first marks word 0
of sweep 0 of every frame. A word with coef_first restarts the sweep being
written, so a stream that was cut short recovers at the next frame.

Each stream must lead the pixel stream as the interface specification
requires (Coefficient stream). The sweep of a frame's last batch must be
buffered when the batch is complete, the first word of the next frame must
be taken before the frame's last quad reaches the west pins, and the lead
must be longer than any core reset. A source that keeps the buffer full,
about four sweeps ahead of the pixels, meets all three. The lead can be
reckoned against the pixels at instance 0, because it only grows along the
row.

Overflow
--------

A frame that breaks the frame rules, or a coefficient stream that falls
behind, can fill the batch queue. The block then drops the batch, sets the
sticky overflow bit of its status register and counts the frame in
abandoned_frames. The frame sends no results. Frames that follow without gaps
long enough to make up the delay overflow as well, and every frame that sends
results is exact (block specification, Batch overflow). Software reads both
registers in all instances, since an overflow in one instance leaves the
others unaffected.

Result chain
------------

The west result pins of instance 0 take upstream results from the chip, or
res_in_valid = 0 when there are none. The east result pins of instance 7
deliver the row's results. Each instance passes upstream results unchanged
and inserts its own into empty slots, with the global mode index
(mode_base + m) mod 2,048. Software gives each instance a different mode_base,
for example 256 x i in instance i, so that the row covers the 2,048 modes
once.

Register ring
-------------

The ring controller drives the west ring pins of instance 0 and receives
the east ring pins of instance 7. The instances have no address of their
own and take requests by position. A request sent with hop = i is taken by
instance i, and its response leaves instance 7 with hop = 7 - i, which
names the instance that made it (interface specification, Addressing).
Outside a ring reset each request gets one response. A response with status
01 (node busy) or 10 (core in reset) carries no data, and the request can be
sent again.

Power
=====

The block's supply pins are vertical M9 straps over its whole height. The
chip's grid must land an M9 strap on each of them.

.. list-table:: Supply pins of the block's abstract (run 10c)
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Position from the block's south-west corner (um)
   * - VDD
     - 15
     - 1.6
     - 10.8
     - centres at x = 11.774 + 10.8 k, from y = 1.071 to 129.879
   * - VSS
     - 15
     - 1.6
     - 10.8
     - centres at x = 8.574 + 10.8 k, from y = 1.071 to 129.879

The block width is not a multiple of the strap pitch, so the straps of each
instance are shifted against those of its west neighbour, and no single M9
pitch across the row meets them all. The pair lays a 3.2 um M9 strap on each
supply pin of each instance and joins them through M8 straps of 1.44 um, two
in each gap between the block's own M8 straps, which the abstract gives as
obstructions.

The static drop of 3% per rail is shared between the block and the grid
above it (block specification, Power). The pair stands for the chip grid.
It was analysed with the bumps of each rail on a 50 um pitch, VSS half a
pitch east of VDD, and each bump a 16 um square pad that feeds every M9
strap of its net under it. The pair's own drop counts both instances'
current, drawn at their M8-to-M9 via arrays in the shares of the block's own
analysis (``make pair-ir``).

.. list-table:: Static IR drop per rail (run 10c)
   :header-rows: 1
   :widths: 24 12 14 14 36

   * - Level
     - Share
     - VDD
     - VSS
     - Analysis
   * - talca_wfs
     - 0.5%
     - 0.445%
     - 0.361%
     - sign-off ir, fed over the block's M9 pins, worst at the odd
       accumulator bank
   * - talca_wfs_pair
     - 2.5%
     - 1.39%
     - 1.26%
     - the project's check with both instances' current at their via
       arrays

Sign-off's own ir check of the pair reads 0.109% and 0.123%. It draws each
instance's current at the instance's mid-height, under the middle row of
pads, so that figure is close to the drop of the pair's own cells and does
not bound the drop into the instances.

.. list-table:: Power of one instance (run 10c sign-off, workload run, functional mode, TT)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Total
     - 66.7 mW
   * - Memories
     - 54.7 mW
   * - Clock network
     - 3.3 mW
   * - Leakage
     - 1.0 mW

The workload is the testbench run ``+test=workload``, back-to-back frames
on a single instance with the coefficient stream always valid. The pair's
sign-off counts each instance at the block's own sign-off figure, taken
from its report (66.4 mW in runs 13 and 14b), and ``make pair-config`` fails where the
configuration and the block's report differ.

Scan
====

Scan uses mux-D scan flops in nine chains, eight on clk_core and one on
clk_ring. In the shift mode (scan_mode = 1, scan_en = 1) each chain shifts on
its clock at 10 ns, scan_mode bypasses the reset synchronizers and turns
the clock gates on, and scan_en selects the scan input of each scan flop.
In the functional mode the chip ties scan_mode and scan_en to 0, as the
views and sign-off assume.

.. list-table:: Scan chains (run 10c)
   :header-rows: 1
   :widths: 30 20 50

   * - Chain ports
     - Clock
     - Flops
   * - scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]
     - clk_core
     - 515 or 516 in each chain
   * - scan_in[8], scan_out[8]
     - clk_ring
     - 125

The chains are stitched by the flow after placement and restitched after
the clock tree, leaf by leaf, so only the netlist holds them. In the RTL scan_out is tied to 0, which a chip simulation on the
RTL will see. The project's scan simulation (``make check-scan``) shifts
through each chain of the routed netlist. The scan ports are timed by
budgets of the project, 3.0 ns in the shift mode and 330 ps in the
functional mode (project sign-off configuration of talca_wfs). Joining the
chains of the eight instances, or taking them to the tester separately, is
the chip's choice and has not been built.

Views and what they were checked against
========================================

``make views`` builds the hand-off views from the routed block into
build/talca_wfs/views, and lists every file with its sha256 in
talca_wfs.sha256. Each corner has two Liberty views, a late (max) one and an
early (min) one, written in sessions of their own from the routed database,
its extracted parasitics and the characterisation constraints
(flow/talca_wfs/constraints/views.sdc), which hold scan_mode at 0.

- The late view, talca_wfs_slow.lib, talca_wfs_typical.lib and
  talca_wfs_fast.lib, is written by the timing model of OpenROAD
  (write_timing_model). Its clock-to-output tables follow the late path.
- The early view, talca_wfs_slow_early.lib, talca_wfs_typical_early.lib and
  talca_wfs_fast_early.lib (libraries talca_wfs_CORNER_early), is the late
  view with every clock-to-output table, delay and transition, rise and
  fall, replaced by the routed block's own early arrival and early slew at
  the port, timed at each load of the table's index
  (flow/talca_wfs/views_early.tcl). The parasitics are read again after each
  load is set, because a load set after them is timed with the reduction
  made for the one before. Every other group is the late view's: the setup
  arcs, which no timer reads from a min library, and the hold arcs, which
  write_timing_model already takes from the block's early data paths.

One clock-to-output table an arc cannot hold both paths: the block's early
paths take the low end of each cell's pin capacitance range, which
write_timing_model leaves out, so the late view's clock-to-output is up to
about 30 ps later than the block's early path (32.4 ps at SS, 25.6 ps at TT
and 22.9 ps at FF on the block of run 12). Hold at the next level read from
the late view alone is optimistic by that much.

.. list-table:: Views and their checks (run 10c)
   :header-rows: 1
   :widths: 20 26 36 18

   * - View
     - File
     - Checked against
     - Result
   * - GDS
     - talca_wfs.gds
     - sign-off drc and lvs of the block, and of the pair with the block
       merged
     - pass at both levels
   * - LEF abstract
     - talca_wfs.lef
     - the project's pin check on the block, the pair's floorplan check of
       every net across the abutment, routing and drc of the pair on the
       abstract
     - 127 of 127 pin pairs, pass
   * - Liberty at SS, TT and FF, late (max)
     - talca_wfs_slow.lib, talca_wfs_typical.lib, talca_wfs_fast.lib
     - the routed block's setup and late clock-to-output at each port
       (``make liberty-check``, which reads each corner's two views as a
       min/max pair), within 10 ps
     - within 10 ps at every corner: setup within 1.4 ps and late
       clock-to-output within 3.0 ps (SS; 0.8 and 2.2 ps at TT, 0.9 and
       1.7 ps at FF), on the final routed block (6_final, ECO stage
       included) of a build of commit 244ebd6 and its extraction
   * - Liberty at SS, TT and FF, early (min)
     - talca_wfs_slow_early.lib, talca_wfs_typical_early.lib,
       talca_wfs_fast_early.lib
     - the routed block's hold and early clock-to-output at each port
       (``make liberty-check``), within 10 ps, and the same arcs as the
       late view
     - within 10 ps at every corner: hold within 1.4 ps and early
       clock-to-output within 2.8 ps (SS; 0.8 and 2.2 ps at TT, 0.9 and
       1.6 ps at FF), same block. The late view read as the early one
       gave early clock-to-output up to 32.2, 25.2 and 22.6 ps late at SS,
       TT and FF
   * - Netlist
     - talca_wfs.v
     - sign-off equivalence with the RTL, the testbench on the netlist
       (gatesim) and lvs
     - pass
   * - SPEF
     - talca_wfs_slow.spef, talca_wfs_typical.spef, talca_wfs_fast.spef
     - sign-off parasitics, and flat timing of the pair, which reads them
     - pass
   * - SDC
     - talca_wfs_func.sdc, talca_wfs_shift.sdc
     - sign-off sdc, constrained and exceptions checks in both modes
     - pass

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction of the routed block. Each SDC file is a mode's constraints
as the flow and sign-off read them, written out on the routed block.

The memories have Liberty views at the typical corner only, which every
corner reads, with their timing derated by 10%. Every figure that rests on
them is an estimate: the block's setup and hold slack, the arrival at the
memories' clock pins, the power of one instance and both IR drops. The port
arcs of the block's Liberty views pass through no memory, because every port
is registered in a flop.

Reading the Liberty views
-------------------------

A chip reads both views of each corner as a min/max library pair: the late
view for max paths and setup checks, the early view for min paths and hold
checks. In OpenSTA or OpenROAD, with the corners defined:

.. code-block:: tcl

   define_corners slow typical fast
   foreach corner {slow typical fast} {
     # the kit's cells of the corner, read without -min or -max, then the block
     read_liberty -corner $corner -max talca_wfs_$corner.lib
     read_liberty -corner $corner -min talca_wfs_${corner}_early.lib
   }

With one corner in a session, the same two commands without ``-corner``.
Other timers have the same pair under their own commands (a library and its
min version). The instance links to the late view, and each min-path arc is
taken from its twin in the early view. Where the early view lacks an arc of
the late one, OpenSTA only warns (Warning 1111, "timing group ... not found
in cell") and times that min path with the late arc. The views are written
with the same arcs, and the Liberty check fails on any warning in reading
them. Read alone, the late view gives every hold check through the block's
outputs a clock-to-output that is too late by the figures above, and the
early view gives setup the same error the other way.

The pair flow reads the pair at SS and FF (flow/talca_wfs_pair/load.tcl),
and its final stage reports setup and hold at both corners.

Sign-off reads one Liberty file a corner for a hardened block, so the pair's
configuration (signoff/talca_wfs_pair.toml) picks one view at each corner.

.. list-table:: The block's view in the pair's sign-off
   :header-rows: 1
   :widths: 12 18 70

   * - Corner
     - View
     - Why
   * - SS
     - late
     - Setup binds at SS. Hold at SS through the block's outputs is read
       from the late arcs and is optimistic by up to the SS difference
       between the views (33.7 ps at the index's least load).
   * - TT
     - early
     - Hold must be met at TT as at SS and FF, and the early view is the
       one that gives it. Setup at TT through the block's outputs is read
       from the early arcs, optimistic by at most the TT difference between
       the views (26.4 ps). Setup binds at SS, and the early view's
       clock-to-output at TT is at least 60 ps shorter than the late view's
       at SS on every arc, so the TT figure is not the one that decides
       setup.
   * - FF
     - early
     - Hold binds at FF. Setup at FF through the block's outputs is
       optimistic by up to 23.5 ps, with the early view's clock-to-output at
       least 88 ps shorter than the late view's at SS.

The pair's flat timing (``make flat-timing``, `Timing across the
abutment`_) reads the routed netlists and parasitics of both levels instead
of the views. It covers what sign-off on the views does not: the instances'
own paths and registers, the real clock arrival at each port register on
both sides of the abutment, and the early and late paths through the
block's outputs at once, setup at SS and hold at FF in both modes. It does
not time hold at SS or TT, nor setup at TT or FF. Hold at SS with the early
arcs is printed by the pair flow's final stage
(build/talca_wfs_pair/logs/final.log), which reads the pair of views, but no
check fails on it. Hold at TT and setup at TT and FF rest on the view that
sign-off reads there.

Both views give their clock-to-output at the loads of write_timing_model's
index, 2.88 to 184.32 fF, and the Liberty check compares them at the
unloaded port. At 92 and 184 fF the late view's tables are up to 24 ps
shorter than the block's late path: they match the block timed with each
load set after its parasitics were read, which keeps the reduction made for
the unloaded port. There the early view, which reads the parasitics again
for each load, is up to 13 ps later than the late one. A port of the row
drives a few fF, where the early view is 7 to 34 ps shorter than the late
one. The figures of this section are those of the build named in the table
above.
