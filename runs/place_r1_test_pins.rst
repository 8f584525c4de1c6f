Placement run 1: the test pins in the flow's timing
===================================================

The first placement of the complete design read the functional constraints with
``scan_en`` released from its case analysis and timed as an input of clk_core
(330 ps), so that the shift paths would get hold repair. Everything else was as in
the current flow: timing-driven global placement at a target density of 0.62, scan
stitching, ``repair_design`` on LVT, ``repair_timing -setup`` with SLVT allowed,
detailed placement, and the report at SS with ideal clocks.

What was seen
-------------

The scan enable reaches all 4,241 scan flops. Timed at the functional period, it
became the worst path of the design, through a chain of twenty BUFx24 after the pin::

    330.0  330.0 v input external delay
     27.4  357.4 v scan_en (in)
     50.9  408.2 v wire743/Y (BUFx24_ASAP7_75t_L)
    ...
      3.4 1423.2 v u_ring_node/ring_out_data[7]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
           -535.6   slack (VIOLATED)

Timing repair then spent its effort on these endpoints::

    [INFO RSZ-0094] Found 3466 endpoints with setup violations.
    [INFO RSZ-0051] Resized 95 instances: 27 up, 0 up match, 0 down, 68 VT
    [INFO RSZ-0049] Cloned 47 instances.
    worst slack max -20.6

In the report, read as sign-off reads the functional mode (``scan_en`` at 0), the
setup slack was +2.3 ps, but the test pins broke the slew limit: ``scan_mode`` is held
by case analysis in the flow too, and ``repair_design`` passes over such nets, so the
28 clock-gate test inputs saw up to 677 ps against the limit of 320 ps::

    u_accumulator/u_write_gate/u_icg/SE   320.00  676.94 -356.94 (VIOLATED)

No port had a buffer behind it, which sign-off's electrical check asks for.

Diagnosis and fix
-----------------

The scan inputs of SDFHx have setup and hold arcs without a condition, so they stay
timed with ``scan_en`` held at 0. A report through ``*/SI`` at FF with the plain
functional constraints showed the chain paths with their hold slack (10.7 ps at
worst), so releasing ``scan_en`` bought nothing for hold and cost a functional-speed
path that never exists. The flow now reads ``func.sdc`` unchanged. The repair stage
puts a buffer behind every port (``buffer_ports``, plus ``insert_buffer`` on
``scan_mode`` and ``scan_en``, which ``buffer_ports`` leaves out), and releases the
case analysis on both test pins only while ``repair_design`` runs.

Run 2, on a later revision of the RTL, repaired the test-pin nets with 89 buffers
in 8 nets and left no slew, capacitance or fanout violation::

    [INFO RSZ-0027] Inserted 268 BUFx4_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 137 BUFx4_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 89 buffers in 8 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.

=================================  =========  =========
figure                             run 1      run 2
=================================  =========  =========
setup WNS at SS, func (ps)         +2.3       +1.5
setup TNS at SS, func (ps)         0.0        0.0
hold WNS at FF, ideal clocks (ps)  -9.9       -7.1
hold TNS at FF (ps)                -1253.6    -48.9
repair stage                       223 s      52 s
cells with taps                    41,303     40,855
cell area with taps (um2)          5,261.5    5,192.1
utilization                        55.9%      55.8%
SLVT share                         0.15%      0.00%
slew violations after repair       30         0
=================================  =========  =========

The two runs differ in the RTL as well as in the flow, so the slack figures are not
a measure of the fix. Hold is judged before the clock tree here and is repaired at
the tree stage: the remaining misses are input ports with an input delay of 0 against
an ideal clock.
