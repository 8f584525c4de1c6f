Trial synthesis of talca_wfs
============================

The first synthesis of the complete RTL ran through OpenROAD-flow-scripts on ASAP7
with LVT cells at the SS corner (``make synth``), hierarchically so that every unit
keeps its module name, with an empty adder map and ABC's speed script at 941 ps.
SLVT cells were kept out of mapping. The table below was produced by
``scripts/synth_units.py`` from Yosys's own statistics (``reports/synth_stat.txt``).
Counts include the buffers that ABC inserts (2,807 BUFx2 alone) and the tie cells,
and exclude the scan flops, port buffers and repair cells that the later stages add.

====================  =================  =====  =====  ===========  ===============  ======
unit                  instance           cells  flops  clock gates  cell area (um2)  macros
====================  =================  =====  =====  ===========  ===============  ======
talca_gain_estimator  u_gain_estimator   10823  1096   1            1261.3
talca_dot_unit        u_dot_unit         8977   474    4            1213.1
talca_slope_unit      u_slope_unit       4765   768    13           649.4
talca_output_unit     u_output_unit      4704   527    7            631.7
talca_regs            u_regs             3551   443    0            404.2
talca_coef_buffer     u_coef_buffer      1752   285    1            194.1            4
talca_accumulator     u_accumulator      1021   115    2            120.1            2
talca_reciprocal      u_reciprocal       1015   90     0            117.7
talca_result_chain    u_result_chain     848    204    0            119.7
talca_ring_node       u_ring_node        618    125    0            79.8
talca_mode_table      u_table            327    10     0            31.2             1
talca_pixel_port      u_pixel_port       326    104    0            44.5
(top level glue)                         10     0      0            0.7
talca_reset_sync      u_core_reset_sync  8      2      0            1.1
talca_reset_sync      u_ring_reset_sync  8      2      0            1.1
total                                    38753  4245   28           4869.8           7
====================  =================  =====  =====  ===========  ===============  ======

The block holds 38,753 cells in 4,870 um2 of cell area, against the planned 50,000
cells and 6,500 um2. The estimate of 0.13 um2 a cell holds (0.126 um2), so the
difference is in the count: the gain estimator is the largest unit, and the dot
unit, at 8,977 cells, is smaller than its planned share. All flops map to
DFFHQNx1, which has a scan twin; the four asynchronous flops are the two reset
synchronizers. The core is sized from this area at 54% utilization, which gives
an outline of 170.6 x 131.2 um instead of the planned 180 x 138 um.

The RTL changed while the flow was brought up. The synthesis of the same units a
few revisions later gave 37,933 cells and 4,788 um2, with the gain estimator at
10,428 and the dot unit at 8,642 cells.

Not checked here: equivalence of the netlist with the RTL, and timing, which is
judged after placement (``place_r3_first_placement.rst``).
