kind = "block"
kit = "asap7"
cells = 78000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["pix_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_macs_per_cycle"
min = 7.99

[[goal]]
figure = "bench_frame_latency_cycles"
max = 560

[[goal]]
figure = "bench_passthrough_cycles"
max = 3

[[goal]]
figure = "die_area_um2"
max = 22200
