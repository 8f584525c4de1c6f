Release 1.1: the mended RTL, runs 15 to 17
==========================================

Release 1.1 is the layout of the RTL of commit 81a26f2, which mends two
defects of the frozen RTL (README, RTL freeze), built by one ``make signoff``
from an empty build folder. Five clean builds were started. The first two
found a timing path and an IR drop that the next commit fixed, the third
(run 15b) signed off the block but not the pair, and the fourth and fifth
(runs 16 and 17) sign off both levels, run 17 on the bench of the last
commit. Each ran on a fresh clone of main with an empty build
folder, with the detailed route on 12 threads, alone on the machine apart
from the short runs named below.

Run 15: clean build of 7ff2200, stopped at global route
-------------------------------------------------------

After the global route the flow read setup -20.6 ps at SS (TNS -43.2 ps)
and hold +10.0 ps at FF. A timing report of 5_1_global_route.odb, with every
register endpoint of clk_core, showed five violating endpoints, all of them
high bits of the new count of dropped frames, and every other endpoint at
+10 ps or better::

    Startpoint: u_output_unit/out_ptr[0]$_SDFF_PP0_
    Endpoint: u_slope_unit/entry_skip_frames[2][47]$_SDFFCE_PN0P_
    ...  752.1 v u_slope_unit/_8418_/Y (AND2x2_ASAP7_75t_SL)
         801.8 v u_slope_unit/_8489_/Y (OR5x1_ASAP7_75t_SL)
         ...   (ten OR3 to OR5 gates)
        1228.7 ^ u_slope_unit/_8795_/Y (AO21x1_ASAP7_75t_SL)
    -20.7   slack (VIOLATED)

The drop decision comes from the dot unit's batch_pop, late in the cycle, and
synthesis had made it the carry-in of the 48-bit increment, whose carry then
rippled through the OR chain. Commit 81a26f2 registers the drop and its first
flag, so the next cycle's counts of the tail take the increment from
registers. The build was stopped.

Run 15a: clean build of 10030ad
-------------------------------

The flow read setup +10.1 ps and hold +9.2 ps at global route, and +10.5 ps
and +0.6 ps after the ECO stage, which had nothing to swap. The block's
sign-off failed on two checks::

    FAIL  ir           1 of 2 items passed, 671 s
        fail drop/VSS: 0.57343 % (at most 0.5), 4.01 mV at clkbuf_macro_u_table_u_mode_table_u_macro_clk (148.932, 49.14)
    FAIL  record       16 of 18 items passed, 0 s
        fail excepted_endpoints: 4902, recorded as 4512 (within 0.02)
        fail timed_endpoints: 19770, recorded as 18980 (within 380)

The worst VSS nodes were the mode table's clock buffer and clock_tap_31, a
BUFx16f, side by side at the east end of rows 175 to 178 (x 148.2 to
149.4 um), which stop 2 um short of the mode table. There the rail segment
reaches one M5 strap pair, because the next pair falls past the rows' end.
VDD's worst, 0.45%, was the same case at the odd accumulator bank's two
clock buffers (148.9, 98.0). The tree placed taps off a 3 um keep-out around
each memory and the memories' clock buffers 3 um from them, which is the
rows' end. Commit fbf562e keeps both 6 um from a memory. The two recorded
figures count the mended RTL's registers and exceptions, and a layout
change does not move them: ``signoff run --only constrained,exceptions
--record`` on this build wrote them to runs/signoff.csv (commit e48e3f5).
Setup was +10.5 ps and hold +1.8 ps at sign-off, the clock skew 72.7 ps.
The build was stopped in the views.

Run 15b: clean build of fbf562e, the release
--------------------------------------------

``make signoff`` started at 14:37:45 UTC on a clone of fbf562e. At 14:45
the clone was fast-forwarded to e48e3f5, whose only change is the two
figures in runs/signoff.csv, which the sign-off command reads at the end of
its block run. The stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 113 s
     - 38,665 cells
   * - floorplan to grid
     - 64 s
     - die 169.344 x 130.950 um, derived and stated alike
   * - placement, scan, repair
     - 440 s
     - 189 hold buffers
   * - clock tree
     - 85 s
     - setup +13.7 ps, hold +9.4 ps, 469 hold buffers
   * - global route
     - 435 s
     - setup +10.0 ps, hold +10.0 ps, 83 hold buffers
   * - detailed route
     - 2,829 s
     - 12,220, 1,761 ... 1, 0 violations
   * - fill, ECO stage, final, GDS
     - 471 s
     - setup +3.4 ps, hold +2.9 ps in the flow's extraction, nothing to
       swap
   * - block sign-off
     - 14 min
     - SIGNOFF PASS

The block's sign-off::

    SIGNOFF PASS talca_wfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Run 15b against run 14b, the README's figures before it
   :header-rows: 1

   * - Figure
     - Run 14b (frozen RTL)
     - Run 15b
   * - Setup slack, worst mode and corner
     - +5.7 ps
     - +3.4 ps (SS, u_coef_buffer/sweep_data[23] to
       u_dot_unit/pair_carry[1][7])
   * - Hold slack, worst mode and corner
     - +3.5 ps
     - +3.8 ps (FF, ring_in_data[38] to u_ring_node/in_data[38])
   * - Clock skew, sign-off; port registers from their mean
     - 51.2 ps; 25.0 ps
     - 73.3 ps; 19.4 ps
   * - Clock pin slew at TT
     - 37.0 ps
     - 35.6 ps
   * - Hold buffers
     - 824 (203, 484, 137)
     - 741 (189, 469, 83)
   * - Cells synthesized, placed; cell area
     - 38,113, 39,449; 5,427.7 um2
     - 38,665, 39,802; 5,522.5 um2
   * - Wire length
     - 278,952 um
     - 281,107 um
   * - Static IR drop, power at TT
     - 0.445%, 66.4 mW
     - 0.366% (VDD 0.37%, VSS 0.36%), 66.8 mW
   * - Coverage, lines and branches
     - 99.1%, 97.7%
     - 99.1%, 97.6%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The pair
--------

The pair of the clean build read the port latency table of run 14b. Flat
timing of that pair (scripts/port_latency.sh, written to a file of its own)
gave clk_core at SS 405.5 to 471.8 ps against the table's 390.3 to 454.2 ps,
more than the 5 ps that flat timing allows, so the build was stopped during
the pair's sign-off, and that sign-off had already failed::

    FAIL  gatesim      0 of 24 items passed, 293 s
        fail synth/test=workload,node=0: fails from seed1, seed2: %Error: talca_coef_buffer.sv:197:
            Assertion failed in talca_wfs_pair_tb.dut.u_u_east.u_coef_buffer: 'assert' failed.
    FAIL  lvs          1 of 3 items passed, 296 s
        fail gds/cells: 1 cells differ between the GDS and the database: talca_wfs is not drawn as in its library

The lvs finding: the pair's GDS merge read the cell library's GDS and the
block's GDS with KLayout's default, which adds a second definition of a cell
to the first, so 104 standard cells inside the block were drawn twice.
scripts/pair_gds.py reads them with OverwriteCell (commit 4d89e92), and its
talca_wfs matches the views GDS cell for cell. The same commit writes run
15b's port latency table and holds the outline check to the specification's
54.5%. The gate-level finding: every run stops at time 0 on an assertion of
the block's RTL, which models each instance at the pair. The assertions are
checked whenever the domain's reset is low, and that reset is now a register,
which starts random like every other. With the routed block's netlist as the
model (commit 20a8cf7) the pair's gatesim passed 24 of 24 (``signoff run
--only gatesim``), but that file exists only after layout and the CI's checks
of the pair stopped on it, so commit 8680315 takes the RTL model back and
lists the gate-level runs in signoff/pending. A guard that checks the
assertions only after a reset changes the synthesized netlist (synthesis of
the guarded RTL renumbered 121,866 lines of it), so it waits for a new
layout. make pair-config also failed on the instance power: the pair's
configuration gave 66.4 mW, the block's sign-off 66.8 mW (commit bc087e0).

The pair was built again in the same folder (``make pair``, from its
constraints on, the block's databases kept) and signed off by hand with
``signoff run signoff/talca_wfs_pair.toml -j 14 --record``, once the
gate-level row of signoff/pending carried the level's name (commit 2e45eb4)::

    FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload,node=0: fails from seed1, seed2: %Error: talca_coef_buffer.sv:197: ...
    SIGNOFF OPEN talca_wfs_pair (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, goals, faults, record

Setup +66.9 ps, hold +14.5 ps at FF (res_out_value[21]), static IR drop
0.123%, 133.9 mW at TT, coverage 99.4% of lines and 97.8% of branches,
mutants 27 of 30 and 19 of 20.

The checks, each target of ``make checks`` run by name on this folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan, check-pins, check-slvt, reset-xcheck
     - pass (SLVT 131 of 39,802 cells, 0.33%)
   * - check-clock
     - pass: clk_core 244.8 to 323.8 ps at SS, skew 79.0 ps
   * - check-outline
     - failed at 54.0%, the requirement's starting utilization (54.73%);
       pass at the specification's 54.5% (commit 4d89e92)
   * - check-route-stock, check-route
     - the stock gcd 5 markers; the block 506, 67 of them in three classes
       that the stock gcd does not show (fails, signoff/pending)
   * - liberty-check
     - pass: worst setup 1.4, late clock-to-output 3.1, hold 1.4, early
       clock-to-output 2.8 ps (SS)
   * - flat-timing
     - pass: whole pair +3.4 ps setup, +7.5 ps hold; shift mode at least
       683.6 ps of setup
   * - pair-ir, pair-config
     - pass: 1.41% VDD, 1.28% VSS at 66.8 mW an instance; instance
       power and bump points as the builds give them
   * - every -test target
     - each check failed on its planted fault

The pair's gate-level runs with the assertions held off until the first reset
--------------------------------------------------------------------------------

Commit c513e52 holds the design's assertions off in the bench ($assertoff)
from time 0 until the first reset of both domains has ended, and leaves the
RTL and the layout unchanged. On the routed pair of run 15b, ``signoff run
signoff/talca_wfs_pair.toml --only gatesim -j 8`` with the bench of that
commit (its own output folder, the build's results read in place)::

    FAIL  gatesim      24 of 25 items passed, 39 s
        fail pending/*: nothing fails under the pending row talca_wfs_pair:gatesim: remove the row

Each of the 24 runs (12 on the synthesized netlist, 12 on the final one)
passes from three random starts and from all ones. The commit removes the row.

Run 16: clean build of c39a2ad
------------------------------

``make signoff`` started at 19:08:50 UTC on a fresh clone of c39a2ad with an
empty build folder. Since run 15b the commits changed the bench's assertion
control (c513e52), the floorplan's utilization setting, which feeds only the
outline kept beside the stated one, and the outline and floorplan checks
(c39a2ad). The RTL, the constraints and every stage's settings that shape
the layout are those of run 15b. CI ran beside it for 14 minutes, and the
gate-level runs of the next commits for 4 minutes after the pair's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 120 s
     - 38,665 cells, the netlist of run 15b byte for byte
   * - floorplan to grid
     - 69 s
     - die 169.344 x 130.950 um as stated; 54% derives 171.072 x 131.490 um
   * - placement, scan, repair
     - 399 s
     - 189 hold buffers, HPWL as in run 15b
   * - clock tree
     - 70 s
     - 469 hold buffers
   * - global route
     - 328 s
     - 83 hold buffers
   * - detailed route
     - 2,198 s
     - 0 violations
   * - fill, ECO stage, final, GDS
     - 302 s
     - nothing to swap, no wire changed (0 of 739 clock nets)
   * - block sign-off
     - 11 min
     - SIGNOFF PASS at 20:17:46, 1 h 09 min after the start
   * - views, pair to GDS
     - 11 min
     - the port latency table of run 15b, committed in 4d89e92
   * - pair sign-off
     - 12 min
     - SIGNOFF PASS at 20:41:11
   * - project checks and their tests
     - 19 min
     - two fail, both listed in signoff/pending; the command ended at
       20:59:50

The two sign-off verdicts::

    SIGNOFF PASS talca_wfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS talca_wfs_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Every figure that both levels' sign-off prints equals run 15b's (block: setup
+3.4 ps, hold +3.8 ps, 66.822 mW, 5,522.5 um2 of cells, 2.8111e5 um of wire;
pair: setup +66.9 ps, hold +14.5 ps, 133.9 mW), and so do the checks' figures
(clock insertion 244.8 to 323.8 ps with 79.0 ps of skew, 506 router markers
in the same classes, flat timing +3.4 ps setup and +7.5 ps hold, pair IR drop
1.41% and 1.28%, the Liberty views within 3.1 ps). The layout pictures made
by ``make pictures`` from this build are byte for byte those of run 15b.
The pair's gate-level runs pass 24 of 24, and its mutants are 27 of 30 and 19
of 20 with the bench of c39a2ad.

The project's checks that fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-outline
     - fails: starting utilization 54.73% against the requirement's 54.0%
       (within 0.34 points), and 54% derives 171.072 x 131.490 um against
       the die of 169.344 x 130.950 um
   * - check-route
     - fails: 506 markers, 67 of them in three classes that the stock gcd
       does not show

The outline check's own test passed: each planted fault gave a finding that
the intact database does not give. Every other check and -test target
passed.

With the bench of 9c51760, whose +test=cases and +test=stalls catch pair
mutants 25 and 102, ``signoff run --only gatesim`` on this build (own output
folders) passed 24 of 24 at each level (49 s for the pair, 174 s for the
block), and CI on a clean clone of 9c51760 passed in 794 s, with the pair's
mutants at 28 of 30 and 20 of 20.

Run 17: clean build of 1672440
------------------------------

``make signoff`` started at 21:09:08 UTC on a fresh clone of 1672440, alone on
the machine, with an empty build folder. Since c39a2ad only the bench
(+test=cases and +test=stalls, commits e3043ab and e4a74fd) and documents
changed. The routed block's 6_final.def is byte for byte that of runs 15b and
16. The GDS files of runs 16 and 17 differ in 954 bytes, which were not
examined; GDS records each structure's time of writing. The stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17
   * - synthesis
     - 120 s
     - 121 s
   * - placement, scan, repair
     - 399 s
     - 453 s
   * - global route
     - 328 s
     - 428 s
   * - detailed route
     - 2,198 s
     - 2,454 s
   * - fill, ECO stage, final, GDS
     - 302 s
     - 393 s
   * - block SIGNOFF PASS after the start
     - 1 h 09 min
     - 1 h 19 min
   * - pair SIGNOFF PASS after the start
     - 1 h 32 min
     - 1 h 45 min
   * - the command's end
     - 1 h 51 min
     - 2 h 03 min

::

    SIGNOFF PASS talca_wfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS talca_wfs_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The figures that both sign-off runs print are those of run 16. The pair's
mutants are 28 of 30 and 20 of 20 (survivors 17 and 26), the block's 29 of
30 and 20 of 20 (survivor 7). The project's checks give run 16's results:
check-outline fails (54.73% against 54.0%, and the derived outline
171.072 x 131.490 um), check-route fails (506 markers), and every other
check and -test target passes (clock insertion 244.8 to 323.8 ps with 79.0
ps of skew, pair IR drop 1.41% and 1.28%).

Run 18: clean build of 91e810f
------------------------------

``make signoff`` started at 12:32:00 UTC on a fresh clone of 91e810f with an
empty build folder, beside a CI run of the same commit for its first 15
minutes. Since 1672440 only the ring run of the bench (a ring reset cutting a
waiting table write at eight points) and documents changed. The DEF of run 17
was not kept, so the layouts were not compared byte for byte; every figure that
both sign-off runs print equals run 17's, and the three pictures of ``make
pictures`` on run 18 are byte for byte the committed ones of runs 15b and 16.
The stage times: synthesis 132 s; floorplan to detailed placement 525 s
(global placement 346 s); clock tree 70 s; global route 387 s; detailed route
2,332 s; fill, ECO stage, final report and GDS 389 s (ECO stage 286 s). The
block's verdict came 1 h 16 min after the start, the pair's 1 h 40 min, and
the command ended after 2 h 00 min.

::

    SIGNOFF PASS talca_wfs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS talca_wfs_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults

Sign-off found no locked limits beside this clone, so its lock item reads not
applicable. ``signoff run --only lock,design`` of 91e810f in the main
checkout, where they lie, passed lock (2 of 2 items) at both levels. The
pair's mutants are 28 of 30 and 20 of 20 (survivors 17 and 26), the block's
29 of 30 and 20 of 20 (survivor 7), as in run 17. The project's checks give
run 17's results: check-outline fails (54.73% against 54.0%, and the derived
outline 171.072 x 131.490 um), check-route fails (506 markers), and every
other check and -test target passes (clock insertion 244.8 to 323.8 ps with
79.0 ps of skew, pair IR drop 1.41% and 1.28%).
