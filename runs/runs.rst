Runs of talca_wfs
=================

Each row is one run of the flow from synthesis. Timing is at SS for setup and FF for
hold, in the functional mode, with ideal clocks before the tree, propagated clocks
after it, and the flow's own extraction once routed (run 15: at global route;
runs 15a to 18: sign-off's). Overflow is the global router's total on M2 to M7
for the placed cells, n/r where the log gives none. Area is the standard-cell
area, taps included, without the 6,882 um2 of macros.

===  ===================================  ==================  ========  ========  =========  ========  ==========  ==========  =====  ==============================
run  record                               stage reached       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC         area (um2)  SLVT   note
===  ===================================  ==================  ========  ========  =========  ========  ==========  ==========  =====  ==============================
1    place_r1_test_pins.rst               detailed placement  +2.3      0.0       -9.9       0         not routed  5,261.5     0.15%  scan_en timed at 941 ps
2    place_r1_test_pins.rst               detailed placement  +1.5      0.0       -7.1       0         not routed  5,192.1     0.00%  test pins released for repair
3    place_r3_first_placement.rst         detailed placement  +4.9      0.0       -7.7       0         not routed  5,199.7     0.00%  first report of the full flow
4    pdn_r4_strap_pitch.rst               detailed placement  +4.9      0.0       -7.7       0         not routed  5,199.3     0.00%  scan flops free to size
5    pdn_r4_strap_pitch.rst               detailed placement  +18.7     0.0       -7.5       0         not routed  5,198.3     0.00%  denser M5, M7, M8 and M9 straps
6    place_r6_hold.rst                    detailed placement  +18.7     0.0       +0.1       0         not routed  5,201.2     0.00%  hold repair at FF
7    place_r6_hold.rst                    detailed placement  +18.7     0.0       +0.1       0         not routed  5,201.2     0.00%  supplies joined at every stage
8    route_r8_clock_tree.rst              global route        +0.8      0.0       +10.0      0         DRT-0255    not kept    0.20%  memory pins off the M4 tracks
9    route_r9_first_gds.rst               GDS, sign-off       +0.7      0.0       +0.3       0         0           5,557.9     0.39%  first full sign-off of both levels
10a  route_r10_clock_tree.rst             GDS, sign-off       +14.1     0.0       -0.9       0         0           not kept    n/a    interim tree, old grid
10b  route_r10_clock_tree.rst             GDS, sign-off       +9.7      0.0       -4.7       0         0           5,447.2     n/a    own tree, memory grids
10c  route_r10_clock_tree.rst             GDS, sign-off       +13.5     0.0       +2.6       0         0           5,442.6     n/a    second hold repair at global route
10d  route_r11_clock_trunk.rst            GDS, sign-off       +3.9      0.0       +4.1       0         0           5,465.5     n/a    clean build of f724c9c, twice
11   route_r11_clock_trunk.rst            GDS, sign-off       +5.7      0.0       +3.5       0         0           5,427.7     n/a    balanced trunk, HB hold cells
12   eco_r12_hold_buffers.rst             GDS, sign-off       +8.8      0.0       +7.5       0         0           5,428.5     n/a    ECO stage adds hold buffers
13   route_r13_markers_eco.rst            GDS, sign-off       +11.1     0.0       +8.4       0         0           5,429.8     n/a    ECO route holds other nets
14a  route_r14_eco_swaps.rst              GDS, sign-off       +8.6      0.0       +8.3       0         4           5,428.5     n/a    ECO route, corner spacings
14b  route_r14_eco_swaps.rst              GDS, sign-off       +5.7      0.0       +3.5       0         0           5,427.7     n/a    ECO swaps flavours only
15   release_1.1.rst                      global route        -20.6     -43.2     +10.0      n/r       not routed  not kept    n/a    mended RTL, drop on carry-in
15a  release_1.1.rst                      GDS, sign-off       +10.5     0.0       +1.8       n/r       0           5,516.1     n/a    IR 0.57% at a row's end
15b  release_1.1.rst                      GDS, sign-off       +3.4      0.0       +3.8       n/r       0           5,522.5     0.33%  release build, buffers off ends
16   release_1.1.rst                      GDS, sign-off       +3.4      0.0       +3.8       n/r       0           5,522.5     0.33%  clean build, both levels pass
17   release_1.1.rst                      GDS, sign-off       +3.4      0.0       +3.8       n/r       0           5,522.5     0.33%  run 16 repeated, last bench
18   release_1.1.rst                      GDS, sign-off       +3.4      0.0       +3.8       n/r       0           5,522.5     0.33%  run 16 repeated, ring bench
===  ===================================  ==================  ========  ========  =========  ========  ==========  ==========  =====  ==============================

The placement of run 7 (``make place``), with macros in grey and cells coloured by
unit: dot unit magenta, coefficient buffer pink, slope unit cyan, pixel port navy,
gain estimator blue, registers orange, accumulator red, output unit teal, result
chain olive, ring node purple, reciprocal brown, mode-table logic maroon, taps pale
green.

.. image:: place_talca_wfs.png

The routed block of run 9 (wires on M3 to M7) and the routed pair on the block's
views of run 9 (the pair's own wires and grid, instances outlined):

.. image:: route_talca_wfs.png

.. image:: route_talca_wfs_pair.png

Runs 15b to 18 (the same layout; their pictures are byte for byte the same), from ``make pictures``: the routed block with cells coloured by unit
and the memories outlined, the clock tree of clk_core with each sink coloured
by its insertion at SS, and the routed pair with both instances drawn by unit.

.. image:: route_talca_wfs_units.png

.. image:: route_talca_wfs_clock_tree.png

.. image:: route_talca_wfs_pair_units.png

The RTL changed between runs 1, 2 and 3 while its units were being finished, so the
rows compare flows only roughly. The cell counts of the first synthesis are in
``trial_synthesis.rst``.
