include = "signoff/talca_wfs_pair.limits.toml"
design = "design.json"

[files]
synth = "build/talca_wfs_pair/results/1_synth.v"
odb = "build/talca_wfs_pair/results/6_final.odb"
gds = "build/talca_wfs_pair/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "talca_wfs"
lef = "build/talca_wfs/views/talca_wfs.lef"
gds = "build/talca_wfs/views/talca_wfs.gds"
lib = { slow = "build/talca_wfs/views/talca_wfs_slow.lib", typical = "build/talca_wfs/views/talca_wfs_typical.lib", fast = "build/talca_wfs/views/talca_wfs_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/talca_wfs_pair/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/talca_wfs_pair/constraints/shift.sdc"]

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
