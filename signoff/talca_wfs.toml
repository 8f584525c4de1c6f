include = "signoff/talca_wfs.limits.toml"
design = "designs/talca_wfs.json"

# the database to judge; an earlier stage can be named while the layout is built
[vars]
stage = "6_final"

[files]
synth = "build/talca_wfs/results/1_2_yosys.v"
odb = "build/talca_wfs/results/$stage.odb"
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

# the specification gives no budget for the test, reset and clock pins, nor for the
# shift mode: these budgets are the project's own
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "coef_ready"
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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.timed2"]
modes = ["func"]
reason = "the core's timed reset enters the ring domain through the ring node's own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bus_req", "u_regs.bus_ack"]
reason = "four-phase request and acknowledge of the register bus, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bus_addr", "u_ring_node.bus_we", "u_ring_node.bus_wdata"]
reason = "held by the ring node from the request until its next request, through a ring reset too; captured in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata"]
reason = "held by the register block while the acknowledge is asserted; captured in the ring domain only on the synchronized acknowledge"
