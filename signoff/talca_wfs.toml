include = "signoff/talca_wfs.limits.toml"
design = "designs/talca_wfs.json"

[files]
synth = "build/talca_wfs/results/1_2_yosys.v"
odb = "build/talca_wfs/results/6_final.odb"
gds = "build/talca_wfs/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/talca_wfs/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/talca_wfs/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"
