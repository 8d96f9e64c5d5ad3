# ==============================================================================
# rxc_1000.limits.toml : sign-off limits of the 1000 MHz grade
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that.
cells = 100000

# ------------------------------------------------------------------------------
# Power and stack
# ------------------------------------------------------------------------------
[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Each macro draws 3 mW at the full read rate of 800 MHz, 0.13 mW of it
# leakage, so at 1000 MHz it draws 2.87 x 1.25 + 0.13 = 3.72 mW. The macro's
# own Liberty view charges 2 x 1.345 pJ a cycle at the clock pin (2.69 mW at
# 1000 MHz) and 0.13 mW of leakage, so 0.90 mW is added.
[power]
macro_mw.fakeram_256x64  = 0.90
macro_mw.fakeram7_256x34 = 0.90

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.00
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.10]
output_ns = [0.0, 1.10]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput and latency from the testbench
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_cycles_per_packet"
max    = 6.0

[[goal]]
figure = "bench_latency_cycles"
max    = 64

# ------------------------------------------------------------------------------
# Outline shared with the 800 MHz grade
# ------------------------------------------------------------------------------
# The 1000 MHz grade keeps the outline of the 800 MHz grade, 420 x 93.333 um,
# so that either grade fits the same slot of the chip.
[[goal]]
figure = "die_area_um2"
max    = 39200.0
