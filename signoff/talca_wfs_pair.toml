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

[[macro]]
name = "talca_wfs"
lef = "$views/talca_wfs.lef"
gds = "$views/talca_wfs.gds"
lib = { slow = "$views/talca_wfs_slow.lib", typical = "$views/talca_wfs_typical.lib", fast = "$views/talca_wfs_fast.lib" }

# The chip's bumps feed each rail on a 50 um grid, VSS a half pitch east of VDD. A bump's
# 16 um pad feeds every M9 strap of its net that runs under it, over the pad's length, as
# points one strap width apart. Written by flow/talca_wfs_pair/bumps.tcl from the routed
# database. Each talca_wfs instance draws the power of the block's own sign-off at TT.
# Note that the solver draws a hardened instance's current at one node of each supply
# strap, at the instance's mid-height, which the middle row of pads covers. The drop
# found here is then that of the pair's own cells, and does not bound the drop across
# the grid into the instances.
[power]
macro_mw.talca_wfs = 65.7
sources.VDD = [["M9", 17.720, 18.600], ["M9", 17.720, 21.800], ["M9", 17.720, 25.000], ["M9", 17.720, 28.200], ["M9", 17.720, 31.400], ["M9", 6.460, 17.800], ["M9", 6.460, 19.400], ["M9", 6.460, 21.000], ["M9", 6.460, 22.600], ["M9", 6.460, 24.200], ["M9", 6.460, 25.800], ["M9", 6.460, 27.400], ["M9", 6.460, 29.000], ["M9", 6.460, 30.600], ["M9", 6.460, 32.200], ["M9", 60.920, 18.600], ["M9", 60.920, 21.800], ["M9", 60.920, 25.000], ["M9", 60.920, 28.200], ["M9", 60.920, 31.400], ["M9", 114.920, 18.600], ["M9", 114.920, 21.800], ["M9", 114.920, 25.000], ["M9", 114.920, 28.200], ["M9", 114.920, 31.400], ["M9", 158.120, 18.600], ["M9", 158.120, 21.800], ["M9", 158.120, 25.000], ["M9", 158.120, 28.200], ["M9", 158.120, 31.400], ["M9", 168.920, 18.600], ["M9", 168.920, 21.800], ["M9", 168.920, 25.000], ["M9", 168.920, 28.200], ["M9", 168.920, 31.400], ["M9", 208.664, 18.600], ["M9", 208.664, 21.800], ["M9", 208.664, 25.000], ["M9", 208.664, 28.200], ["M9", 208.664, 31.400], ["M9", 219.464, 18.600], ["M9", 219.464, 21.800], ["M9", 219.464, 25.000], ["M9", 219.464, 28.200], ["M9", 219.464, 31.400], ["M9", 262.664, 18.600], ["M9", 262.664, 21.800], ["M9", 262.664, 25.000], ["M9", 262.664, 28.200], ["M9", 262.664, 31.400], ["M9", 305.864, 18.600], ["M9", 305.864, 21.800], ["M9", 305.864, 25.000], ["M9", 305.864, 28.200], ["M9", 305.864, 31.400], ["M9", 316.664, 18.600], ["M9", 316.664, 21.800], ["M9", 316.664, 25.000], ["M9", 316.664, 28.200], ["M9", 316.664, 31.400], ["M9", 17.720, 68.600], ["M9", 17.720, 71.800], ["M9", 17.720, 75.000], ["M9", 17.720, 78.200], ["M9", 17.720, 81.400], ["M9", 6.460, 67.800], ["M9", 6.460, 69.400], ["M9", 6.460, 71.000], ["M9", 6.460, 72.600], ["M9", 6.460, 74.200], ["M9", 6.460, 75.800], ["M9", 6.460, 77.400], ["M9", 6.460, 79.000], ["M9", 6.460, 80.600], ["M9", 6.460, 82.200], ["M9", 60.920, 68.600], ["M9", 60.920, 71.800], ["M9", 60.920, 75.000], ["M9", 60.920, 78.200], ["M9", 60.920, 81.400], ["M9", 114.920, 68.600], ["M9", 114.920, 71.800], ["M9", 114.920, 75.000], ["M9", 114.920, 78.200], ["M9", 114.920, 81.400], ["M9", 158.120, 68.600], ["M9", 158.120, 71.800], ["M9", 158.120, 75.000], ["M9", 158.120, 78.200], ["M9", 158.120, 81.400], ["M9", 168.920, 68.600], ["M9", 168.920, 71.800], ["M9", 168.920, 75.000], ["M9", 168.920, 78.200], ["M9", 168.920, 81.400], ["M9", 208.664, 68.600], ["M9", 208.664, 71.800], ["M9", 208.664, 75.000], ["M9", 208.664, 78.200], ["M9", 208.664, 81.400], ["M9", 219.464, 68.600], ["M9", 219.464, 71.800], ["M9", 219.464, 75.000], ["M9", 219.464, 78.200], ["M9", 219.464, 81.400], ["M9", 262.664, 68.600], ["M9", 262.664, 71.800], ["M9", 262.664, 75.000], ["M9", 262.664, 78.200], ["M9", 262.664, 81.400], ["M9", 305.864, 68.600], ["M9", 305.864, 71.800], ["M9", 305.864, 75.000], ["M9", 305.864, 78.200], ["M9", 305.864, 81.400], ["M9", 316.664, 68.600], ["M9", 316.664, 71.800], ["M9", 316.664, 75.000], ["M9", 316.664, 78.200], ["M9", 316.664, 81.400], ["M9", 17.720, 118.600], ["M9", 17.720, 121.800], ["M9", 17.720, 125.000], ["M9", 17.720, 128.200], ["M9", 17.720, 131.400], ["M9", 6.460, 117.800], ["M9", 6.460, 119.400], ["M9", 6.460, 121.000], ["M9", 6.460, 122.600], ["M9", 6.460, 124.200], ["M9", 6.460, 125.800], ["M9", 6.460, 127.400], ["M9", 6.460, 129.000], ["M9", 6.460, 130.600], ["M9", 6.460, 132.200], ["M9", 60.920, 118.600], ["M9", 60.920, 121.800], ["M9", 60.920, 125.000], ["M9", 60.920, 128.200], ["M9", 60.920, 131.400], ["M9", 114.920, 118.600], ["M9", 114.920, 121.800], ["M9", 114.920, 125.000], ["M9", 114.920, 128.200], ["M9", 114.920, 131.400], ["M9", 158.120, 118.600], ["M9", 158.120, 121.800], ["M9", 158.120, 125.000], ["M9", 158.120, 128.200], ["M9", 158.120, 131.400], ["M9", 168.920, 118.600], ["M9", 168.920, 121.800], ["M9", 168.920, 125.000], ["M9", 168.920, 128.200], ["M9", 168.920, 131.400], ["M9", 208.664, 118.600], ["M9", 208.664, 121.800], ["M9", 208.664, 125.000], ["M9", 208.664, 128.200], ["M9", 208.664, 131.400], ["M9", 219.464, 118.600], ["M9", 219.464, 121.800], ["M9", 219.464, 125.000], ["M9", 219.464, 128.200], ["M9", 219.464, 131.400], ["M9", 262.664, 118.600], ["M9", 262.664, 121.800], ["M9", 262.664, 125.000], ["M9", 262.664, 128.200], ["M9", 262.664, 131.400], ["M9", 305.864, 118.600], ["M9", 305.864, 121.800], ["M9", 305.864, 125.000], ["M9", 305.864, 128.200], ["M9", 305.864, 131.400], ["M9", 316.664, 118.600], ["M9", 316.664, 121.800], ["M9", 316.664, 125.000], ["M9", 316.664, 128.200], ["M9", 316.664, 131.400]]
sources.VSS = [["M9", 34.520, 18.600], ["M9", 34.520, 21.800], ["M9", 34.520, 25.000], ["M9", 34.520, 28.200], ["M9", 34.520, 31.400], ["M9", 45.320, 18.600], ["M9", 45.320, 21.800], ["M9", 45.320, 25.000], ["M9", 45.320, 28.200], ["M9", 45.320, 31.400], ["M9", 88.520, 18.600], ["M9", 88.520, 21.800], ["M9", 88.520, 25.000], ["M9", 88.520, 28.200], ["M9", 88.520, 31.400], ["M9", 131.720, 18.600], ["M9", 131.720, 21.800], ["M9", 131.720, 25.000], ["M9", 131.720, 28.200], ["M9", 131.720, 31.400], ["M9", 142.520, 18.600], ["M9", 142.520, 21.800], ["M9", 142.520, 25.000], ["M9", 142.520, 28.200], ["M9", 142.520, 31.400], ["M9", 182.264, 18.600], ["M9", 182.264, 21.800], ["M9", 182.264, 25.000], ["M9", 182.264, 28.200], ["M9", 182.264, 31.400], ["M9", 193.064, 18.600], ["M9", 193.064, 21.800], ["M9", 193.064, 25.000], ["M9", 193.064, 28.200], ["M9", 193.064, 31.400], ["M9", 236.264, 18.600], ["M9", 236.264, 21.800], ["M9", 236.264, 25.000], ["M9", 236.264, 28.200], ["M9", 236.264, 31.400], ["M9", 290.264, 18.600], ["M9", 290.264, 21.800], ["M9", 290.264, 25.000], ["M9", 290.264, 28.200], ["M9", 290.264, 31.400], ["M9", 333.464, 18.600], ["M9", 333.464, 21.800], ["M9", 333.464, 25.000], ["M9", 333.464, 28.200], ["M9", 333.464, 31.400], ["M9", 34.520, 68.600], ["M9", 34.520, 71.800], ["M9", 34.520, 75.000], ["M9", 34.520, 78.200], ["M9", 34.520, 81.400], ["M9", 45.320, 68.600], ["M9", 45.320, 71.800], ["M9", 45.320, 75.000], ["M9", 45.320, 78.200], ["M9", 45.320, 81.400], ["M9", 88.520, 68.600], ["M9", 88.520, 71.800], ["M9", 88.520, 75.000], ["M9", 88.520, 78.200], ["M9", 88.520, 81.400], ["M9", 131.720, 68.600], ["M9", 131.720, 71.800], ["M9", 131.720, 75.000], ["M9", 131.720, 78.200], ["M9", 131.720, 81.400], ["M9", 142.520, 68.600], ["M9", 142.520, 71.800], ["M9", 142.520, 75.000], ["M9", 142.520, 78.200], ["M9", 142.520, 81.400], ["M9", 182.264, 68.600], ["M9", 182.264, 71.800], ["M9", 182.264, 75.000], ["M9", 182.264, 78.200], ["M9", 182.264, 81.400], ["M9", 193.064, 68.600], ["M9", 193.064, 71.800], ["M9", 193.064, 75.000], ["M9", 193.064, 78.200], ["M9", 193.064, 81.400], ["M9", 236.264, 68.600], ["M9", 236.264, 71.800], ["M9", 236.264, 75.000], ["M9", 236.264, 78.200], ["M9", 236.264, 81.400], ["M9", 290.264, 68.600], ["M9", 290.264, 71.800], ["M9", 290.264, 75.000], ["M9", 290.264, 78.200], ["M9", 290.264, 81.400], ["M9", 333.464, 68.600], ["M9", 333.464, 71.800], ["M9", 333.464, 75.000], ["M9", 333.464, 78.200], ["M9", 333.464, 81.400], ["M9", 34.520, 118.600], ["M9", 34.520, 121.800], ["M9", 34.520, 125.000], ["M9", 34.520, 128.200], ["M9", 34.520, 131.400], ["M9", 45.320, 118.600], ["M9", 45.320, 121.800], ["M9", 45.320, 125.000], ["M9", 45.320, 128.200], ["M9", 45.320, 131.400], ["M9", 88.520, 118.600], ["M9", 88.520, 121.800], ["M9", 88.520, 125.000], ["M9", 88.520, 128.200], ["M9", 88.520, 131.400], ["M9", 131.720, 118.600], ["M9", 131.720, 121.800], ["M9", 131.720, 125.000], ["M9", 131.720, 128.200], ["M9", 131.720, 131.400], ["M9", 142.520, 118.600], ["M9", 142.520, 121.800], ["M9", 142.520, 125.000], ["M9", 142.520, 128.200], ["M9", 142.520, 131.400], ["M9", 182.264, 118.600], ["M9", 182.264, 121.800], ["M9", 182.264, 125.000], ["M9", 182.264, 128.200], ["M9", 182.264, 131.400], ["M9", 193.064, 118.600], ["M9", 193.064, 121.800], ["M9", 193.064, 125.000], ["M9", 193.064, 128.200], ["M9", 193.064, 131.400], ["M9", 236.264, 118.600], ["M9", 236.264, 121.800], ["M9", 236.264, 125.000], ["M9", 236.264, 128.200], ["M9", 236.264, 131.400], ["M9", 290.264, 118.600], ["M9", 290.264, 121.800], ["M9", 290.264, 125.000], ["M9", 290.264, 128.200], ["M9", 290.264, 131.400], ["M9", 333.464, 118.600], ["M9", 333.464, 121.800], ["M9", 333.464, 125.000], ["M9", 333.464, 128.200], ["M9", 333.464, 131.400]]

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
