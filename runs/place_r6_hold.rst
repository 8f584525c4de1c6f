Placement run 6: hold at FF before the tree
===========================================

Runs 1 to 5 left every hold miss to the tree stage. All of them were paths into
the write pins of the accumulator banks, whose Liberty asks for 50 ps of hold,
and no clock latency will give that back, because the flops that drive these pins
and the banks sit on the same tree. The repair stage now runs
``repair_timing -hold`` at FF after the setup repair, still with ideal clocks::

    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    worst slack max 19.4
    worst slack min 0.1

=========================  ==========  ==========
figure                     run 5       run 6
=========================  ==========  ==========
setup WNS at SS (ps)       +18.7       +18.7
setup TNS at SS (ps)       0.0         0.0
hold WNS at FF (ps)        -7.5        +0.1
hold TNS at FF (ps)        -51.7       0.0
cells (taps aside)         37,219      37,258
cell area (um2)            5,090.1     5,093.0
SLVT share                 0.00%       0.00%
global route overflow      0           0
=========================  ==========  ==========

The worst hold path is now ``u_accumulator/write_value[21]`` to ``wdata_in[21]`` of
the odd bank, through one of the new BUFx2. Hold is repaired again at the tree
stage, against propagated clocks.

Open supply pins
----------------

The floorplan check, given a supply rule, failed on the database of run 6::

    check_floorplan: FAIL 4364 supply pins are not connected

The grid stage joins the cells that exist then, and the cells added later (port
buffers, repair and hold buffers) kept their supply pins open, which neither
``check_power_grid`` nor the early sign-off sees. Every stage after the grid now runs
``global_connect`` before it saves its database and stops on any open supply pin.
Run 7 repeated run 6 with that change: the same timing (+18.7 ps setup at SS, +0.1 ps
hold at FF), 37,258 cells, and no open supply pin. The average static drop rose from
2.53 to 2.57 mV on VDD, since the joined cells now draw current.
