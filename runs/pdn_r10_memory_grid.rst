Run 10: memory grids and the block's static IR drop
===================================================

Run 9 read 0.72% on VDD and 0.92% on VSS against the block's 0.5%, worst at
the even accumulator bank::

    5.03 mV at u_accumulator/u_acc_even/u_macro (128.974, 112.776)

The memories' supply pins are M4 stripes 0.096 um wide, and the block's M5
straps crossed them only every 2.7 um, so the macro current ran a long way on
thin M4. The IR analysis attaches each stripe's current at the stripe's
midpoint on the macro's centre line, where the nearest VDD strap was 0.50 um
away and the nearest VSS strap 0.69 um. The VDD M9 strap also lay over the
bank, while both VSS M9 straps lay beside it, so VSS came in sideways on M8::

    M8,124.5070,113.7070,M8,127.0460,113.5480,1.373e-03
    M8,132.9140,113.5480,M8,133.9390,113.7070,1.566e-03

Both rails had 132 M4-to-M5 vias and 18 M5-to-M6 vias over the bank, so the
vias were not the cause. Making M4 ideal removed 1.4 mV from VSS and 0.8 mV
from VDD, and making M8 and M9 ideal removed 0.86 mV and 0.60 mV.

Each memory now has a grid of M5 strap pairs centred on it, every 0.54 um on
the register files and every 1.08 um on the SRAMs, with no halo, since a halo
also removed the core's M5 straps just outside it. The core's M6 runs every
2.7 um, and the M9 pairs are offset so that a VDD and a VSS strap lie over the
even bank. The pitches are derived in the specification (Power).

The flow's own analysis at placement uses the timer's default activity and
reads the dot unit worst (30 mV), where the workload gives 0.3 mV, so it does
not predict sign-off. The grids were judged instead with sign-off's method
rebuilt in OpenROAD: the database alone, the workload's power per instance
from run 9's sign-off, 0.7 V and the M9 pins as sources. On run 9's placed and
routed databases it gave 5.02/6.42 mV and 5.03/6.44 mV, which are sign-off's
0.72% and 0.92%. Note that set_pdnsim_inst_power has no effect in a session
that has loaded the corners.

.. list-table:: Drop on run 9's placement, sign-off's method (mV, % of 0.7 V)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 9
     - 5.02 (0.72%)
     - 6.42 (0.92%)
   * - M5 memory grid every 1.08 um, 2 um halo
     - 4.06
     - 4.59
   * - Centred pairs, 2 um halo
     - 3.53
     - 4.15
   * - Centred pairs, core M6 every 2.7 um, no halo
     - 2.49 (0.36%)
     - 2.76 (0.39%)
   * - Final grid, with the M9 offset
     - 2.56 (0.37%)
     - 2.52 (0.36%)

The new grid costs 6.6% of the M5 and 13.5% of the M6 routing capacity, and
global route on the placed database had no overflow. Two memory clock
buffers at the end of a rail next to u_acc_odd's halo read 3.2 mV on run 9's
routed cells, which leaves little margin there.
