Placement run 3: first placement of the complete design
=======================================================

This run took the RTL of the complete block through the project's stages with
``make place``: synthesis, floorplan, scan replacement, macro placement, pins, taps,
power grid, global placement, scan stitching, repair, detailed placement and the
placement report. Timing is read as sign-off reads the functional mode, at SS for
setup and FF for hold, with ideal clocks, 5% derates (10% on the memories), the
port budgets against the clock pin, and the scan flops and clock gates in the
netlist.

The picture of the placement is in ``runs.rst``; this run's placement looked the same
to the eye.

Results
-------

========================================  ==================
figure                                    value
========================================  ==================
outline                                   170.586 x 131.220 um (1.300:1)
utilization at the floorplan              54.1%
utilization placed                        55.8%
cells placed (taps and macros aside)      37,229, and 3,710 taps
cell area (taps aside)                    5,091.5 um2
setup WNS at SS, func                     +4.9 ps
setup TNS at SS, func                     0.0 ps
hold WNS at FF, ideal clocks              -7.7 ps
hold TNS at FF                            -44.2 ps
SLVT share                                0.00% (1 cell)
global route overflow                     0 on every layer (17.0% usage)
max displacement in detailed placement    17.1 um
scan chains                               8 of 515 or 516 flops on clk_core, 1 of 125 on clk_ring
========================================  ==================

The worst setup path is a register-to-register path from the register block into the
gain estimator's interpolation, 18 cells deep::

    0.0    0.0 ^ u_regs/probe_mode[7][6]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
  140.9  140.9 v u_regs/probe_mode[7][6]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   85.5  226.3 ^ u_regs/_3353_/Y (INVx1_ASAP7_75t_L)
   ...
   31.7  879.5 ^ u_gain_estimator/_15089_/Y (OA31x2_ASAP7_75t_L)
    0.0  879.5 ^ u_gain_estimator/fraction[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
           4.9   slack (MET)

The scan flop that starts it drives 21 fF at a slew of 207 ps, so 141 ps of the path
is its clock-to-output. The worst endpoint of each unit within 100 ps of the limit:

==================  ==========  =====  ==============================================
unit                slack (ps)  depth  path
==================  ==========  =====  ==============================================
u_gain_estimator    4.9         18     u_regs/probe_mode[7][6] to fraction[0]
u_dot_unit          16.1        16     digit_one[0][18] to pair_sum[1][10] (D2 to D3)
u_output_unit       32.0        18     diff2[48] to sum3[22]
u_slope_unit        69.6        17     u_pixel_port/quad_data[14] to quad_held_sum[12]
==================  ==========  =====  ==============================================

Every other unit has more than 100 ps of slack. No path lies in the RTL beyond what
the flow can place. Before the clock tree a placed block may lose at most 5% of the
period (-47 ps), which the tree and the repair after it are left to close, and this
placement is 52 ps better than that. Timing repair swapped a single cell to SLVT.

The hold misses are all paths into the write pins of the accumulator banks, whose
Liberty asks for 50 ps of hold (``write_mode[0]`` to ``u_acc_even/u_macro/wen_in``,
-7.7 ps). They are left for the hold repair at FF after the clock tree.

Stage times
-----------

On 8 threads: synthesis 184 s, floorplan 16 s, scan replacement 19 s, macros 15 s,
pins 16 s, taps 16 s, power grid 24 s, global placement 471 s, scan stitching 31 s,
repair 54 s, detailed placement 74 s, report 78 s, in all about 17 minutes. Every
stage is skipped when the content of its inputs is unchanged.

Checks
------

``make check-floorplan`` passed on this database, and failed, as it must, on each of
three damaged copies (a bank turned to R0, an east pin moved one track, a broken
chain). The early sign-off of the block passed lock, placement (taps), exceptions
and constrained in both modes, and failed the ``sdc`` check on ports that no
``[[timing.port]]`` entry covers: the scan, clock, reset and test pins in the
functional mode, and every port in the shift mode. With entries for them in a
scratch copy of the configuration, the same run gave SIGNOFF PARTIAL. The pair's
early run on its synthesized netlist gave SIGNOFF PARTIAL.

Not run: clock tree, routing, extraction, hold repair, and every check that needs
them. The memories have typical Liberty only, so all timing that passes through them
is an estimate.
