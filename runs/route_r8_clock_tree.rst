Run 8: clock tree, global route and the first detailed route
============================================================

Run 8 continued the placement of run 7 through the clock tree, global routing and
detailed routing. The tree stage builds clk_core and clk_ring with the memories'
clock pins taken off the net, then gives each memory clock pin a buffer of its own.

Clock tree settings
-------------------

The first tree, with a list of four buffer sizes, clusters of 20 flops within 40 um
and level balancing, gave an insertion at SS of 339 to 445 ps, over the 350 ps of the
specification. The memories were then hung directly on the nearest leaf net, and the
two accumulator banks on one leaf arrived 80 ps after the flops. Three more trees
were built on the same placement, each ending after the tree (placement parasitics,
clock wire as M5, memories left out):

=====  =================================================  ==============  ============  =========
trial  settings                                           clk_core at SS  clk_core FF   buffers
=====  =================================================  ==============  ============  =========
a      BUFx12 only, clusters of 16 within 20 um           288 to 350 ps   175 to 216    493
b      BUFx12 only, clusters of 30 within 30 um           285 to 334 ps   173 to 204    411
c      BUFx12 only, clusters of 40 within 40 um           301 to 348 ps   182 to 212    387
d      as b, buffers every 60 um on long wires            291 to 332 ps   176 to 206    355
=====  =================================================  ==============  ============  =========

The figures are midpoints of early and late arrival and hold the external driver's
delay at the pin (about 30 ps at SS). Trial d is the stage's setting. None of the
trials uses level balancing.

Four more trees were built on the placement of run 9, measured by the project's clock
check (late arrival at SS, placement parasitics, memories left out):

=====  ======================================================  ==============  =======
trial  settings                                                clk_core at SS  skew
=====  ======================================================  ==============  =======
e0     trial d on the run 9 placement                          315 to 358 ps   43 ps
e32    e0, clock gates with more than 32 flops cloned           289 to 342 ps   52 ps
f32    e32 with BUFx24, BUFx16f and BUFx12                      294 to 347 ps   53 ps
h16    gates cloned to 16 flops as ICGx4, no trees behind them  261 to 347 ps   86 ps
=====  ======================================================  ==============  =======

Cloning gained 16 ps at the latest sink and cost setup at the gates' enables (down to
-205 ps before repair), and larger buffers gained nothing, so the stage keeps trial d.
On the routed block of run 9 the latest sink is at 367 ps.

A leaf behind a clock gate would stop a memory's clock with the gate, so the memory
buffers are fed only from ungated leaves of clk_core, from the input net of the
nearest one, so that they arrive with that leaf's flops.

Timing through the stages
-------------------------

=========================  ==============  ===============  ==============
figure                     after the tree  after repair     global route
=========================  ==============  ===============  ==============
setup WNS at SS (ps)       -70.5           +1.7             +0.8
hold WNS at FF (ps)        -60.9           +3.8             +10.0
hold buffers added                         3,111            26
=========================  ==============  ===============  ==============

Most hold repairs are on scan inputs (605 endpoints before repair) and on the port
inputs held to 0 ps of input delay (232 endpoints, 128 of them coef_data). The scan
chains were stitched in placement order before the tree, so a chain crosses from a
flop behind one clock gate to a flop behind another, and the flop that follows can be
clocked 40 to 60 ps later than the one that feeds it.

The first detailed route
------------------------

Detailed routing stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_coef_buffer/word_data\[23\] in worker of routeBox ( 47880 79800 ) ( 51870 83790 ).
    Failed to find a path between pin u_coef_buffer/u_coef_bank1/u_macro/wd_in[23] and source aps:

All 29 errors lay in three columns of route boxes at x = 47.9, 103.7 and 151.6 um,
the pin edges of coefficient banks 1 and 3 and of the mode table, the three memories
placed with MX. Their M4 pins sat off the M4 tracks (track origin 12 nm, pitch 48 nm):

====================  ===========  ======================
memory                orientation  pin offset from track
====================  ===========  ======================
accumulator banks     R180, MX     0 nm
coefficient banks     R180, MX     6 nm
mode table            MX           36 nm
====================  ===========  ======================

The macro stage now moves each memory down by whole rows until its pins are on
track (0 to 7 rows). The die width was changed in the same run to a multiple of
1.728 um, so that a second instance abutted to the east lands on the block's own
sites and tracks. Both changes reach back to the floorplan, so run 9 is a new run
from the floorplan.
