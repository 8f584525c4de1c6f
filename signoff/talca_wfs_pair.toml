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

# The chip's bumps feed each rail on a 50 um grid, VSS a half pitch east of VDD, each bump
# on the nearest M9 strap of its net. Written by flow/talca_wfs_pair/bumps.tcl from the
# routed database.
[power]
sources.VDD = [["M9", 16.920, 25.000], ["M9", 60.120, 25.000], ["M9", 114.120, 25.000], ["M9", 157.320, 25.000], ["M9", 207.864, 25.000], ["M9", 261.864, 25.000], ["M9", 315.864, 25.000], ["M9", 16.920, 75.000], ["M9", 60.120, 75.000], ["M9", 114.120, 75.000], ["M9", 157.320, 75.000], ["M9", 207.864, 75.000], ["M9", 261.864, 75.000], ["M9", 315.864, 75.000], ["M9", 16.920, 125.000], ["M9", 60.120, 125.000], ["M9", 114.120, 125.000], ["M9", 157.320, 125.000], ["M9", 207.864, 125.000], ["M9", 261.864, 125.000], ["M9", 315.864, 125.000]]
sources.VSS = [["M9", 35.320, 25.000], ["M9", 89.320, 25.000], ["M9", 132.520, 25.000], ["M9", 183.064, 25.000], ["M9", 237.064, 25.000], ["M9", 291.064, 25.000], ["M9", 334.264, 25.000], ["M9", 35.320, 75.000], ["M9", 89.320, 75.000], ["M9", 132.520, 75.000], ["M9", 183.064, 75.000], ["M9", 237.064, 75.000], ["M9", 291.064, 75.000], ["M9", 334.264, 75.000], ["M9", 35.320, 125.000], ["M9", 89.320, 125.000], ["M9", 132.520, 125.000], ["M9", 183.064, 125.000], ["M9", 237.064, 125.000], ["M9", 291.064, 125.000], ["M9", 334.264, 125.000]]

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
