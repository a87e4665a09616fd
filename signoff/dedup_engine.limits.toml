# ----------------------------------------------------------------------------
# dedup_engine.limits.toml    Specification limits of the dedup engine
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 50,000 cells, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 2.0

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name           = ["clk_ctl"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode
[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["wrn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["mc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port, drivers and loads
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Throughput through a merge pass, from the bench's sustained workload
[[goal]]
figure = "bench_merge_records_per_cycle"
min    = 0.9

# Outline fixed at RTL freeze: a 283.5 x 189.0 um die, 3:2, sized for 52%
# utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
min    = 53581.0
max    = 53582.0

# Power on the sustained workload, release 1.1: at least 15% below release
# 1.0's 90.26 mW
[[goal]]
figure = "power_mw"
max    = 76.0
