include = "signoff/talca_wfs_pair.limits.toml"
design = "design.json"

# the block's views and the pair's results; another build is judged with -D
[vars]
views = "build/talca_wfs/views"
results = "build/talca_wfs_pair/results"

[files]
synth = "build/talca_wfs_pair/results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Sign-off reads one Liberty file of the block at each corner, and the block has two: a
# late (max) view, talca_wfs_CORNER.lib, and an early (min) view, talca_wfs_CORNER_early.lib,
# which differ only in the clock-to-output arcs, the early ones up to 34, 26 and 23 ps
# shorter at SS, TT and FF. A chip reads both (read_liberty -max and -min).
# - slow reads the late view: setup binds at SS. Hold at SS through the block's outputs
#   is then read from the late arcs, optimistic by up to the SS difference.
# - typical reads the early view: hold must be met at TT too, and only the early view
#   gives it. Setup at TT through the outputs is optimistic by up to the TT difference,
#   with the early clock-to-output at TT at least 60 ps shorter than the late one at SS.
# - fast reads the early view: hold binds at FF.
# make flat-timing reads the routed netlists and parasitics of both levels, not the
# views: it times the instances' own registers and paths and the early and late paths
# through the outputs at once, but only setup at SS and hold at FF. The pair flow's STA
# reads both views at SS and FF and prints hold at SS; hold at TT and setup at TT and FF
# rest on the views read here (doc/integration.rst, "Reading the Liberty views").
[[macro]]
name = "talca_wfs"
lef = "$views/talca_wfs.lef"
gds = "$views/talca_wfs.gds"
lib = { slow = "$views/talca_wfs_slow.lib", typical = "$views/talca_wfs_typical_early.lib", fast = "$views/talca_wfs_fast_early.lib" }

# The chip's bumps feed each rail on a 50 um grid, VSS a half pitch east of VDD. A bump's
# 16 um pad feeds every M9 strap of its net that runs under it, over the pad's length, as
# points one strap width apart. Written by flow/talca_wfs_pair/bumps.tcl from the routed
# database. Each talca_wfs instance draws the power of the block's own sign-off at TT, as
# its report.json gives it. make pair-config compares both with the builds.
# Note that the solver draws a hardened instance's current at one node of each supply
# strap, at the instance's mid-height, which the middle row of pads covers. The drop
# found here is then that of the pair's own cells, and does not bound the drop across
# the grid into the instances.
[power]
macro_mw.talca_wfs = 66.8
sources.VDD = [["M9", 6.460, 17.800], ["M9", 6.460, 19.400], ["M9", 6.460, 21.000], ["M9", 6.460, 22.600], ["M9", 6.460, 24.200], ["M9", 6.460, 25.800], ["M9", 6.460, 27.400], ["M9", 6.460, 29.000], ["M9", 6.460, 30.600], ["M9", 6.460, 32.200], ["M9", 64.414, 18.600], ["M9", 64.414, 21.800], ["M9", 64.414, 25.000], ["M9", 64.414, 28.200], ["M9", 64.414, 31.400], ["M9", 107.614, 18.600], ["M9", 107.614, 21.800], ["M9", 107.614, 25.000], ["M9", 107.614, 28.200], ["M9", 107.614, 31.400], ["M9", 118.414, 18.600], ["M9", 118.414, 21.800], ["M9", 118.414, 25.000], ["M9", 118.414, 28.200], ["M9", 118.414, 31.400], ["M9", 161.614, 18.600], ["M9", 161.614, 21.800], ["M9", 161.614, 25.000], ["M9", 161.614, 28.200], ["M9", 161.614, 31.400], ["M9", 212.158, 18.600], ["M9", 212.158, 21.800], ["M9", 212.158, 25.000], ["M9", 212.158, 28.200], ["M9", 212.158, 31.400], ["M9", 255.358, 18.600], ["M9", 255.358, 21.800], ["M9", 255.358, 25.000], ["M9", 255.358, 28.200], ["M9", 255.358, 31.400], ["M9", 266.158, 18.600], ["M9", 266.158, 21.800], ["M9", 266.158, 25.000], ["M9", 266.158, 28.200], ["M9", 266.158, 31.400], ["M9", 309.358, 18.600], ["M9", 309.358, 21.800], ["M9", 309.358, 25.000], ["M9", 309.358, 28.200], ["M9", 309.358, 31.400], ["M9", 320.158, 18.600], ["M9", 320.158, 21.800], ["M9", 320.158, 25.000], ["M9", 320.158, 28.200], ["M9", 320.158, 31.400], ["M9", 6.460, 67.800], ["M9", 6.460, 69.400], ["M9", 6.460, 71.000], ["M9", 6.460, 72.600], ["M9", 6.460, 74.200], ["M9", 6.460, 75.800], ["M9", 6.460, 77.400], ["M9", 6.460, 79.000], ["M9", 6.460, 80.600], ["M9", 6.460, 82.200], ["M9", 64.414, 68.600], ["M9", 64.414, 71.800], ["M9", 64.414, 75.000], ["M9", 64.414, 78.200], ["M9", 64.414, 81.400], ["M9", 107.614, 68.600], ["M9", 107.614, 71.800], ["M9", 107.614, 75.000], ["M9", 107.614, 78.200], ["M9", 107.614, 81.400], ["M9", 118.414, 68.600], ["M9", 118.414, 71.800], ["M9", 118.414, 75.000], ["M9", 118.414, 78.200], ["M9", 118.414, 81.400], ["M9", 161.614, 68.600], ["M9", 161.614, 71.800], ["M9", 161.614, 75.000], ["M9", 161.614, 78.200], ["M9", 161.614, 81.400], ["M9", 212.158, 68.600], ["M9", 212.158, 71.800], ["M9", 212.158, 75.000], ["M9", 212.158, 78.200], ["M9", 212.158, 81.400], ["M9", 255.358, 68.600], ["M9", 255.358, 71.800], ["M9", 255.358, 75.000], ["M9", 255.358, 78.200], ["M9", 255.358, 81.400], ["M9", 266.158, 68.600], ["M9", 266.158, 71.800], ["M9", 266.158, 75.000], ["M9", 266.158, 78.200], ["M9", 266.158, 81.400], ["M9", 309.358, 68.600], ["M9", 309.358, 71.800], ["M9", 309.358, 75.000], ["M9", 309.358, 78.200], ["M9", 309.358, 81.400], ["M9", 320.158, 68.600], ["M9", 320.158, 71.800], ["M9", 320.158, 75.000], ["M9", 320.158, 78.200], ["M9", 320.158, 81.400], ["M9", 6.460, 117.800], ["M9", 6.460, 119.400], ["M9", 6.460, 121.000], ["M9", 6.460, 122.600], ["M9", 6.460, 124.200], ["M9", 6.460, 125.800], ["M9", 6.460, 127.400], ["M9", 6.460, 129.000], ["M9", 6.460, 130.600], ["M9", 6.460, 132.200], ["M9", 64.414, 118.600], ["M9", 64.414, 121.800], ["M9", 64.414, 125.000], ["M9", 64.414, 128.200], ["M9", 64.414, 131.400], ["M9", 107.614, 118.600], ["M9", 107.614, 121.800], ["M9", 107.614, 125.000], ["M9", 107.614, 128.200], ["M9", 107.614, 131.400], ["M9", 118.414, 118.600], ["M9", 118.414, 121.800], ["M9", 118.414, 125.000], ["M9", 118.414, 128.200], ["M9", 118.414, 131.400], ["M9", 161.614, 118.600], ["M9", 161.614, 121.800], ["M9", 161.614, 125.000], ["M9", 161.614, 128.200], ["M9", 161.614, 131.400], ["M9", 212.158, 118.600], ["M9", 212.158, 121.800], ["M9", 212.158, 125.000], ["M9", 212.158, 128.200], ["M9", 212.158, 131.400], ["M9", 255.358, 118.600], ["M9", 255.358, 121.800], ["M9", 255.358, 125.000], ["M9", 255.358, 128.200], ["M9", 255.358, 131.400], ["M9", 266.158, 118.600], ["M9", 266.158, 121.800], ["M9", 266.158, 125.000], ["M9", 266.158, 128.200], ["M9", 266.158, 131.400], ["M9", 309.358, 118.600], ["M9", 309.358, 121.800], ["M9", 309.358, 125.000], ["M9", 309.358, 128.200], ["M9", 309.358, 131.400], ["M9", 320.158, 118.600], ["M9", 320.158, 121.800], ["M9", 320.158, 125.000], ["M9", 320.158, 128.200], ["M9", 320.158, 131.400]]
sources.VSS = [["M9", 38.014, 18.600], ["M9", 38.014, 21.800], ["M9", 38.014, 25.000], ["M9", 38.014, 28.200], ["M9", 38.014, 31.400], ["M9", 81.214, 18.600], ["M9", 81.214, 21.800], ["M9", 81.214, 25.000], ["M9", 81.214, 28.200], ["M9", 81.214, 31.400], ["M9", 92.014, 18.600], ["M9", 92.014, 21.800], ["M9", 92.014, 25.000], ["M9", 92.014, 28.200], ["M9", 92.014, 31.400], ["M9", 135.214, 18.600], ["M9", 135.214, 21.800], ["M9", 135.214, 25.000], ["M9", 135.214, 28.200], ["M9", 135.214, 31.400], ["M9", 185.758, 18.600], ["M9", 185.758, 21.800], ["M9", 185.758, 25.000], ["M9", 185.758, 28.200], ["M9", 185.758, 31.400], ["M9", 239.758, 18.600], ["M9", 239.758, 21.800], ["M9", 239.758, 25.000], ["M9", 239.758, 28.200], ["M9", 239.758, 31.400], ["M9", 282.958, 18.600], ["M9", 282.958, 21.800], ["M9", 282.958, 25.000], ["M9", 282.958, 28.200], ["M9", 282.958, 31.400], ["M9", 293.758, 18.600], ["M9", 293.758, 21.800], ["M9", 293.758, 25.000], ["M9", 293.758, 28.200], ["M9", 293.758, 31.400], ["M9", 336.958, 18.600], ["M9", 336.958, 21.800], ["M9", 336.958, 25.000], ["M9", 336.958, 28.200], ["M9", 336.958, 31.400], ["M9", 38.014, 68.600], ["M9", 38.014, 71.800], ["M9", 38.014, 75.000], ["M9", 38.014, 78.200], ["M9", 38.014, 81.400], ["M9", 81.214, 68.600], ["M9", 81.214, 71.800], ["M9", 81.214, 75.000], ["M9", 81.214, 78.200], ["M9", 81.214, 81.400], ["M9", 92.014, 68.600], ["M9", 92.014, 71.800], ["M9", 92.014, 75.000], ["M9", 92.014, 78.200], ["M9", 92.014, 81.400], ["M9", 135.214, 68.600], ["M9", 135.214, 71.800], ["M9", 135.214, 75.000], ["M9", 135.214, 78.200], ["M9", 135.214, 81.400], ["M9", 185.758, 68.600], ["M9", 185.758, 71.800], ["M9", 185.758, 75.000], ["M9", 185.758, 78.200], ["M9", 185.758, 81.400], ["M9", 239.758, 68.600], ["M9", 239.758, 71.800], ["M9", 239.758, 75.000], ["M9", 239.758, 78.200], ["M9", 239.758, 81.400], ["M9", 282.958, 68.600], ["M9", 282.958, 71.800], ["M9", 282.958, 75.000], ["M9", 282.958, 78.200], ["M9", 282.958, 81.400], ["M9", 293.758, 68.600], ["M9", 293.758, 71.800], ["M9", 293.758, 75.000], ["M9", 293.758, 78.200], ["M9", 293.758, 81.400], ["M9", 336.958, 68.600], ["M9", 336.958, 71.800], ["M9", 336.958, 75.000], ["M9", 336.958, 78.200], ["M9", 336.958, 81.400], ["M9", 38.014, 118.600], ["M9", 38.014, 121.800], ["M9", 38.014, 125.000], ["M9", 38.014, 128.200], ["M9", 38.014, 131.400], ["M9", 81.214, 118.600], ["M9", 81.214, 121.800], ["M9", 81.214, 125.000], ["M9", 81.214, 128.200], ["M9", 81.214, 131.400], ["M9", 92.014, 118.600], ["M9", 92.014, 121.800], ["M9", 92.014, 125.000], ["M9", 92.014, 128.200], ["M9", 92.014, 131.400], ["M9", 135.214, 118.600], ["M9", 135.214, 121.800], ["M9", 135.214, 125.000], ["M9", 135.214, 128.200], ["M9", 135.214, 131.400], ["M9", 185.758, 118.600], ["M9", 185.758, 121.800], ["M9", 185.758, 125.000], ["M9", 185.758, 128.200], ["M9", 185.758, 131.400], ["M9", 239.758, 118.600], ["M9", 239.758, 121.800], ["M9", 239.758, 125.000], ["M9", 239.758, 128.200], ["M9", 239.758, 131.400], ["M9", 282.958, 118.600], ["M9", 282.958, 121.800], ["M9", 282.958, 125.000], ["M9", 282.958, 128.200], ["M9", 282.958, 131.400], ["M9", 293.758, 118.600], ["M9", 293.758, 121.800], ["M9", 293.758, 125.000], ["M9", 293.758, 128.200], ["M9", 293.758, 131.400], ["M9", 336.958, 118.600], ["M9", 336.958, 121.800], ["M9", 336.958, 125.000], ["M9", 336.958, 128.200], ["M9", 336.958, 131.400]]

[[mode]]
name = "func"
sdc = ["flow/talca_wfs_pair/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/talca_wfs_pair/constraints/shift.sdc"]

# The resets reach both instances through their port buffers alone. The reset
# synchronizers that release them on each clock lie inside the hardened block, which the
# reset scheme cannot see into at this level.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous resets, synchronized inside each talca_wfs instance"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched inside each hardened instance, after its synthesis"

# Virtual clocks of the port budgets. They arrive with clk_core and clk_ring at the
# instances' registers, so they carry those clocks' periods and uncertainty.
[[timing.clock]]
name = "clk_core_ports"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring_ports"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core_ports", "clk_ring_ports"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# data ports in functional mode, counted from the virtual clocks
[[timing.port]]
name = ["pix_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan, clock and reset ports, and every port in shift mode
[[timing.port]]
name = ["scan_in_w", "scan_in_e", "scan_out_w", "scan_out_e"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["coef_w_ready", "coef_e_ready"]
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
