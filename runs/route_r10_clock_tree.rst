Run 10: clock tree of clk_core and scan order after it
======================================================

Run 9's tree came from the clock tree builder alone. Its latest sinks were
the slope unit's and the coefficient buffer's registers, and sign-off's
clocks check failed on the port registers and on the clock slew::

    port_skew/func/SS/clk_core  0.055588 ns (at most 0.04705), u_coef_buffer/word_data[59]$_DFF_P_/CLK at 0.3431, mean 0.2875; 33 of 318 port registers over
    slew/func/TT                93.719 ps (at most 60), u_coef_buffer/sweep_data[43]$_DFF_P_/CLK; 7 of 4255 pins over

The builder balances a gated branch against a free one only coarsely, and
the deepest gate subtree set both the latest sink and the port registers'
offset. Cloned gates and larger buffers had moved the latest sink by 16 ps at
most (run 8 record), so the tree is now designed by the flow's own stage
(flow/talca_wfs/cts.tcl). A BUFx24 at the pin drives a trunk with one
repeater to the middle of the die, and an H-tree of BUFx16f buffers reaches
four quadrant points and sixteen region taps at equal wire length. Each tap
drives a copy of every clock gate that has eight or more registers in its
region (28 gates become 70) and one buffer for the region's ungated
registers, so every register passes the same number of stages. The builder
adds only the leaf clusters (clock_tree_synthesis -clk_nets). Registers that
capture an input port hang from the quadrant buffer, one stage early, since
their hold margin is small and their setup has hundreds of picoseconds to
spare. A register over 40 um from its leaf gets its own buffer (the ring's
reset synchronizer sat 94 um from its leaf, at 72 ps of slew).

The chains were stitched in placement order before the tree, so most shift
paths joined registers behind different gates, and 2,810 hold buffers went on
scan inputs. scan_reorder.tcl now restitches every chain after the tree,
leaf by leaf and by location within a leaf, before hold repair, keeping eight
chains on clk_core and one on clk_ring and no chain ending on a
synchronizer's first stage.

Trials on run 9's placement (3_4_detail_place.odb), late arrival at SS from
the pin's clock edge, with placement parasitics at the tree stage and the
global router's estimate after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, tree
     - Trial h, tree
     - Run 9, global route
     - Trial h, global route
   * - Register insertion (ps)
     - 312.6 to 379.1
     - 288.4 to 340.0
     - 322.9 to 401.8
     - 292.9 to 362.4
   * - Skew (ps)
     - 66.5
     - 51.6
     - 78.9
     - 69.5
   * - Port registers from their mean, SS / TT / FF (ps)
     - 36.0 / - / -
     - 30.6 / 21.7 / 16.7
     - 40.5 / - / -
     - 35.0 / 27.3 / 24.1
   * - Clock slew at TT (ps)
     - not measured
     - 32.3
     - 118 (at SS)
     - 29.7
   * - Hold buffers
     - 2,810
     - 974
     - +286
     - +370

Trial i, with BUFx24 at the quadrants and taps and two middle buffers, read
298.5 to 385.8 ps after global route and was dropped. The trials ran with the
input ports' minimum delay at 0. With the inputs holding 16 ps before the
mean arrival (the chip tap's spread), the same tree took 1,358 hold buffers
at the tree stage.

Run 10b (the flow of commit 67f4c39, tree h on the new placement) routed
gives, by the project's clock check at SS with extraction, 287.7 to 355.8 ps
and 68.1 ps of skew, and sign-off's clocks check passes at every corner
(port registers 31.1 ps from their mean, clock slew 43.1 ps at TT). The
latest sinks, 5.8 ps over 350 ps, are the result chain's entry registers.
Hold repair added 1,025 buffers at the tree and 562 at global route.

Run 10c: hold after global route
--------------------------------

Run 10b missed hold at two memory data pins, which global route had repaired
with 50 ps of margin and which lost it when the hold buffers were legalized
and their nets rerouted::

    u_coef_buffer/word_data[73]$_DFF_P_/QN to u_coef_buffer/u_coef_bank1/u_macro/wd_in[73]   -4.7 ps at FF

Global route now repairs slew and capacitance with a 20% margin, and repairs
hold a second time after the hold buffers are legalized and their nets
rerouted (commit b604553). Run 10c is that flow restarted from the clock
tree database of run 10b, so placement and tree are the same. The second
repair found nothing to do at the global router's estimate, and the routed
block met hold at every endpoint. The ECO stage swapped 37 cells to SLVT
for setup and 3 clock leaf buffers to SLVT for hold, and the slew check left
nothing over its limit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 10b
     - Run 10c
   * - Setup slack at SS
     - +9.7 ps
     - +13.5 ps
   * - Hold slack at FF
     - -4.7 ps (2 endpoints)
     - +2.6 ps
   * - Hold buffers, global route
     - 562
     - 463 (and 49 slew buffers)
   * - Insertion at SS, project's clock check
     - 287.7 to 355.8 ps
     - 275.3 to 340.9 ps
   * - Skew at SS, project's clock check
     - 68.1 ps
     - 65.6 ps
   * - Port registers from their mean, SS / TT / FF
     - 31.1 ps at the worst corner
     - 29.8 / 27.2 / 30.1 ps
   * - Clock slew at TT
     - 43.1 ps
     - 43.2 ps
   * - IR drop, VDD / VSS
     - 0.445% / 0.361%
     - 0.445% / 0.361%
   * - Verdict
     - FAIL (hold)
     - PASS

The latest sinks moved 15 ps earlier between the two runs with the same tree
and placement. The three leaf buffers that the ECO stage made SLVT and the
rerouted clock wires account for part of it, but the split was not measured.
The hold-buffer count at the tree stage stayed at 1,025, so the total of
1,537 is still above the aim of well under 1,000.
