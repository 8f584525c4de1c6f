Run 10: the pair's port budgets, its scan-input hold and its drop
=================================================================

Port budgets
------------

The pair has no registers of its own, so in run 9 sign-off counted its port
budgets from the ideal clock edge, and the clock tap and the blocks' own
insertion counted against them::

    output setup -0.375 ns, input hold -0.382 ns (SS)

The pair's SDCs now time every data port against two virtual clocks,
clk_core_ports and clk_ring_ports, which carry the mean clock arrival at the
instances' registers as their source latency, early and late, for each mode
and corner, with the clocks' 28 ps and 8 ps uncertainties, and each has its
own entry in the project's configuration. The latency is measured by flat
timing of the routed pair (``make port-latency`` writes
flow/talca_wfs_pair/constraints/port_latency.tcl), taking the earlier early
and the later late figure of the two instances. It is not the block's own
sign-off figure plus the tap, because that figure includes the driving cell
that the block's constraints put on clk_core (19.7 ps at SS), which the
tap's leaf buffer replaces; the sum would count the budgets up to 17 ps after
the registers. One figure for every corner would be kind at some corner: the
SS early figure at FF gives every input 135.8 ps of false hold margin.
Flat timing fails when the table is more than 5 ps from either instance's
registers.

.. list-table:: Sign-off slack of the pair on run 9's views (ns, functional mode)
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - output setup
     - -0.375
     - 0.032
     - -0.059
     - 0.213
   * - hold
     - -0.382
     - 0.025
     - -0.261
     - 0.010
   * - output hold
     - 0.361
     - 0.092
     - 0.233
     - 0.043

Sign-off reads the inputs 18 to 29 ps kinder than flat timing for setup and
13 to 16 ps for hold, since the views' setup and hold arcs carry no derate of
the block's inside. Flat timing stays the reference at the ports.

Hold at the scan inputs
-----------------------

Flat timing missed hold by 4.1 ps at FF on scan_in_e[2] once it ran in both
modes (3.1 ps in run 9's functional run). Inside the block that path had
+0.2 ps. In the pair it lost 13.9 ps to the tap's early and late spread (14.1
ps of derate on the east tap, 1.6 ps of skew between the instances) and
1.2 ps on the first stage behind the leaf, and gained 10.8 ps in the pair's
port buffer. coef_w_data[59], coef_e_data[59] and scan_in_w[2] missed by the
same mechanism. The cause is the block's own margin at its inputs, so the
block's constraints now hold every clocked input 16 ps before the mean
arrival (the tap's spread at FF, 15.7 ps).

Drop with the blocks' current
-----------------------------

Run 9's pair drop (0.13%) counted the pair's own cells only. With
``macro_mw.talca_wfs = 65.7`` in the pair's configuration, sign-off's power
check counts 131.7 mW, but its IR analysis draws each instance's current at
one node of each supply strap at the instance's mid-height::

    R57123 ITermNode_M1_94720_74115 Node_M9_13720_73876 R=1.000000e-03

The middle row of pads covers that height, so sign-off read 0.11% and 0.12%,
the drop of the pair's own cells. The project's check (``make pair-ir``)
draws each instance's current at its own M8-to-M9 via arrays, in the shares
of the block's own IR analysis, with each bump a 16 um pad feeding the M9
straps under it. The pair's M8 straps became 1.44 um wide, two in each gap
between the block's M8 straps, and its M9 straps 3.2 um wide over the
block's pins.

.. list-table:: Pair drop with the blocks' power, run 9's views (VDD / VSS)
   :header-rows: 1

   * - Grid and sources
     - Sign-off
     - Project check
   * - Run 9 grid, one point a bump
     - 0.735% / 2.099%
     - 5.96% / 3.88% (stand-in, 0.4 ohm a square on M8 and M9)
   * - Run 9 grid, 16 um pads
     - 0.112% / 0.125%
     - 3.15% / 2.05% (stand-in)
   * - New grid, 16 um pads
     - 0.111% / 0.123%
     - 1.74% / 1.03%

The project check takes M8 and M9 at the extraction rules' resistance; at
sign-off's 0.4 ohm a square it reads 2.01% and 1.19%. A first build with
3.2 um M9 straps centred on the pins shorted VDD to VSS, which sign-off's
routing check found (``1 shorts: VDD to VSS on M9 at 15.320 74.720 um``).
