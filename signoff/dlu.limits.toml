# ==============================================================
#  dlu.limits.toml   Specification limits of the DLU block
# ==============================================================

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 33,000 instances
cells = 66000

[limits]
# 2% per rail at 1.25 times the workload's power, which is
# 1.6% at the workload's power since static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

# --------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------

# 150 MHz grade: capture and memory test at the functional rate
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "capture", "mbist"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["ring_clk", "tck"]
modes          = ["func", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# The 20 MHz clocks keep the specification's capture rate of 133 MHz
[[timing.clock]]
name           = ["ring_clk", "tck"]
modes          = ["capture"]
period_ns      = 7.518
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["ring_clk", "tck"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.5]

# --------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "capture", "mbist", "shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["ring_*", "tms", "tdi", "tdo", "trst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# --------------------------------------------------------------
#  Goals
# --------------------------------------------------------------

[[goal]]
figure = "bench_detection_cycles"
max    = 540

[[goal]]
figure = "bench_max_result_latency_cycles"
max    = 560

[[goal]]
figure = "bench_max_mbist_cycles"
max    = 6000

# Release 3.0's outline at 56% utilization and 1.5:1, fixed at its RTL
# freeze (Gapan-DLU Design Plan, section 10.3)
[[goal]]
figure = "die_area_um2"
max    = 3222000
