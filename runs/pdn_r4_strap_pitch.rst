Power grid on the placed design: strap pitch
============================================

The static drop of the first grid was read on the placed database of run 4 with
OpenROAD's ``analyze_power_grid`` at SS (0.63 V), with the default activity of the
timer (120 mW in all, the memories' own power left out) and every M9 pin as a
source. The grid then had the platform's M1 and M2 rails, M5 and M6 straps at 5.4 um,
M7 at 10.8 um and M8 and M9 at 21.6 um::

    Average IR drop  : 7.34e-03 V
    Worstcase IR drop: 1.11e-01 V

The drop lay in the bank channels, where the dot unit packs its compressor trees,
and at the ends of rails beside the macro halos. Worst drop in 10 um bins (mV), north
at the top, the west edge at the left:

.. code-block:: text

    y120    1   1   .   6   6   .   .   .  61  61  54   .   .  12  12   9   7   .
    y110    1   1   .   6   7   .   .   .  45  83 111   .  15  23  17  12   5   .
    y100    1   1   .   7   8   .   .   .  31  61  81   .   .  11  10   8   6   .
    y 90    1   1   .   5   6   .   .   .  28  47  71   .  41  37  13   9   5   .
    y 80    1   1   3   6   8   4   .   6  41  59  82  10  60  51  16  11   .   .
    y 70    1   1   .   7   8   .   .   .  43  59  75   .  39  30  18  15   6   .
    y 60    1   1   .   8  10   .   .   .  79  77  81   .  54  25  13  10   .   .
    y 50    1   1   .   6   9   .   .   .  70  69  68   .  21  16  11   8   .   .
    y 40    1   1   3   6   6   6   5   5  15  21  28   6   7   7   9   9   3   .
    y 30    1   .   7  21  28  15   6   5   6   6   8   5   4   4   3   3   3   .
    y 20    1   .   8  13  10   9   5   5   3   3   3   3   4   4   4   4   4   .
    y 10    1   2   3   4   6   6   5   5   3   3   2   3   3   3   3   4   3   .
    y  0    0   0   1   .   .   2   3   4   4   2   2   2   2   2   2   2   2   .

The 18 nm rails between two M5 straps carry the current of a whole span of cells,
so the M5 pitch sets most of the local drop, and the upper straps set the level of
a whole channel. The grid was rebuilt on the same placement with the pitches below
(all else unchanged, M5 straps of 0.12 um, M7 0.544 um, M8 and M9 1.6 um):

=====  ========  ========  ===========  =================  ===============
case   M5 (um)   M7 (um)   M8, M9 (um)  average drop (mV)  worst drop (mV)
=====  ========  ========  ===========  =================  ===============
E0     5.4       10.8      21.6         7.34               111
E1     2.7       10.8      21.6         5.14               50.3
E2     5.4       5.4       10.8         3.23               95.6
E4     2.7       10.8      10.8         2.45               43.4
E5     2.7       5.4       21.6         3.17               45.2
E3     2.7       5.4       10.8         1.48               39.1
=====  ========  ========  ===========  =================  ===============

The flow now builds E3. It takes about 9% of the M5 tracks and 20% of the M7
tracks, where global routing used 3.4% and 0.6% of the capacity. With E3, 99% of
the cells see less than 16.7 mV of drop; the worst is 39 mV, in the rows under the
even accumulator bank and in channel B.

Run 5 went through the whole flow with E3. Placement moved a little with the new via
stacks, and the report of the placement stage, which now analyses both rails, gave:

=========================  ==========  ==========
figure                     run 4       run 5
=========================  ==========  ==========
worst drop, VDD (mV)       111         33.7
worst drop, VSS (mV)       not run     38.9
setup WNS at SS (ps)       +4.9        +18.7
hold WNS at FF (ps)        -7.7        -7.5
global route overflow      0           0
=========================  ==========  ==========

The specification allows the block 0.5% of the supply, which these figures do not
meet. They rest on the timer's default activity at SS rather than on the workload at
TT that sign-off uses, and leave the memories out, so they rank the grids but do not
predict the sign-off figure. The block's drop is open until a routed database is
judged with the workload's activity.
