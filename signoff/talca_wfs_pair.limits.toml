kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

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

# The pair has no registers of its own: its port registers sit inside the two
# hardened instances, whose Liberty hides their clock arrival. The data ports'
# budgets are those of talca_wfs, counted from the mean clock arrival at those
# registers, and the project's configuration states them for this level.
[[timing.port]]
name = ["pix_*", "res_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "coef_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
