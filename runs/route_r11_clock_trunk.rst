Run 11: balanced trunk of clk_core and hold repair with delay cells
===================================================================

Two clean builds of commit f724c9c, one in the last release check and one
at the start of this run, gave the same databases and the same sign-off
figures (setup +3.9 ps, hold +4.1 ps, 12,446 mirrored instances at the tree
stage, 773 hold buffers at global route). The flow repeats exactly at its
pinned thread count. Run 10c differs from both because its tree database
was taken over from run 10b; how that one database came to differ was not
found, and no later build has reproduced it.

In both clean builds the project's clock check missed its limits::

    clock_insertion: FAIL clk_core latency 350.7 ps at u_slope_unit/frame_abandoned$_SDFFE_PP0P_/CLK is above 350 ps
    clock_insertion: FAIL clk_core skew 81.4 ps is above 80 ps

The arrival at each buffer of the trunk shows the cause. After extraction the
west quadrant buffers received the clock 27 to 38 ps after the east ones,
from the same middle buffer and at about the same distance (SS, late
arrival at the buffer's input, clean build of f724c9c):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Global route estimate (ps)
     - Extracted (ps)
   * - clock_middle
     - 96.9
     - 80.5
   * - clock_quadrant_00 (south-west)
     - 184.2
     - 155.8
   * - clock_quadrant_01 (north-west)
     - 190.1
     - 166.9
   * - clock_quadrant_10 (south-east)
     - 155.4
     - 128.5
   * - clock_quadrant_11 (north-east)
     - 154.8
     - 128.3

The middle net fed all four quadrants, and the global router shaped it round
crowded tracks, with 17 um of its guides on M2. The same placement routed
again with one middle buffer per quadrant still gave one detoured middle net
and a trunk segment on M2 when the rest of the layout changed (trial t3
below), so the detours come from congestion and not from the net's shape
alone.

Fix
---

- Four BUFx24 at the middle of the die, one for each quadrant, so that each
  quadrant's wire is a two-pin net.
- The nets from the pin down to the region taps get a non-default rule of
  twice the spacing (clock_trunk), so that the global router keeps them on
  M4 to M7 without detours. A rule of twice the width as well (trials t5 and t6b)
  balanced the trunk best, but in the first route of run 11 the detailed
  router stalled on it with 120
  rect-only markers at the wide wires' bends and vias after ten iterations,
  and the run was stopped.
- A clock gate gets a copy in every region that holds two or more of its
  registers, where eight were needed before. The output unit's stage-1 gate
  had six registers 80 um away in another region, and its leaf tree reached
  across the die to them, which made its 104 registers the latest sinks.
- Hold repair may use the HB delay cells. A single register in a region
  stays on the nearest copy, because the builder puts no buffer on a net
  with one sink, and such a register came two stages early in trial t5.

Trials
------

Each trial ran the tree and global route stages on the clean build's
placement (3_4_detail_place.odb of f724c9c). Insertion is the late arrival
at SS over every register and memory clock pin with the global router's
estimate, which reads about 35 ps above the extracted figure on this
design. The input registers' offset is the signed distance of their
midpoint arrival from the mean of all registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Input registers from the mean, SS (ps)
     - Hold cells, tree + global route
   * - f724c9c
     - none
     - 306.7 to 391.0
     - 84.3
     - -41.1 to +32.1
     - 1,025 + 775
   * - t1
     - a middle buffer per quadrant
     - 277.7 to 356.1
     - 78.4
     - -39.2 to +16.4
     - 1,186 + 177
   * - t2
     - t1, groups split at 64
     - 277.6 to 376.9
     - 99.3
     - not measured
     - 1,257 + 159
   * - t3
     - t1, HB cells in hold repair
     - 311.4 to 382.0
     - 70.7
     - -28.3 to +13.6
     - 516 + 128
   * - t5
     - t1, trunk rule at twice the width and spacing, copies from one register
     - 235.0 to 328.4
     - 93.4
     - -43.2 to +18.2
     - 1,069 + 115
   * - t6a
     - t5 with copies from two registers, HB cells, input registers on the
       ungated branches
     - 269.2 to 334.3
     - 65.1
     - not measured
     - 471 + 152
   * - t6b
     - t5 with copies from two registers, HB cells
     - 270.5 to 331.7
     - 61.2
     - -31.0 to +16.5
     - 498 + 54

Trial t2 split large groups at 64 registers and moved a gate copy away from
its registers, so its branch got later. In t3 the only change against t1 was
in hold repair, and the global router then took the trunk through M2 and one
middle net round a detour, which made every sink 25 to 35 ps later. Trial t6a
put the input registers on the ungated branches at the mean arrival, as the
design review's finding 19 suggested, and needed 71 more hold cells than
t6b. Trial t6b with the trunk rule at twice the spacing only is the flow of
run 11.

Result
------

Run 11 ran every stage from synthesis on the flow of commit 66db1a5. Two
further repairs came out of it. The hold cells' legalization at global route
lengthened a scan enable net to 338 ps of slew against 320, so global route
now repairs slew once more at its end. After extraction one reset fanout pin
ended at its slew limit (u_regs/_6246_/B, 320 ps), and the ECO stage now gives
such a pin the SLVT twin of its driver, which cleared it. The detailed route
converged in 14 iterations (8,718 violations in the first, 0 at the end).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build of f724c9c
     - Run 11
   * - Register insertion, extracted, SS (ps)
     - 269.3 to 350.7
     - 260.1 to 317.5
   * - Skew, project check (ps)
     - 81.4
     - 57.4
   * - Port registers from the mean, SS / TT / FF (ps)
     - not kept
     - 25.0 / 19.9 / 16.7
   * - Clock pin slew at TT (ps)
     - not kept
     - 37.0
   * - Hold cells at placement, tree and global route
     - 331 + 1,025 + 775 = 2,131 BUFx2
     - 203 + 484 + 137 = 824 HB4xp67
   * - Setup at SS, hold at FF, sign-off (ps)
     - +3.9, +4.1
     - +5.7, +3.5
   * - Cell area (um2)
     - 5,465.5
     - 5,427.7
   * - Power at TT (mW)
     - 66.8
     - 66.4

The hold counts of the earlier records (1,488 for run 10c) left out the
placement stage's repair. Of the 824 hold cells, 460 sit on the 222 input
ports' paths, 232 on other register-to-register data paths and 119 on scan
paths. The clock check now passes with 32.5 ps of insertion and 22.6 ps of
skew to spare::

    clock_insertion: clk_core, 4137 sinks, latency 260.1 to 317.5 ps, skew 57.4 ps
    clock_insertion: clk_core slow north, 131 sinks, 263.9 to 314.2 ps, mean 290.8 ps
    clock_insertion: clk_core slow memories, 9 sinks, 265.7 to 294.2 ps, mean 281.8 ps
    clock_insertion: PASS

Setup and hold at sign-off are still thin (+5.7 ps and +3.5 ps). Not run: a
second build of commit 66db1a5 to show that it repeats.
