# =============================================================================
# hts_eco_fast.limits.toml  Production ECO sign-off limits at 175 MHz
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 200000                          # ceiling, twice the 100,000-instance estimate

[limits]
ir_drop_pct = 2.5                       # static drop on each rail

[routing]
top_layer        = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"          # TopMetal2 belongs to the chip

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

[timing]
max_slew_ns  = 1.0                      # core-net transition, production stepping
max_delay_ns = 5.714                    # crossings and asynchronous inputs, one clk period

[[timing.clock]]
name           = ["clk"]
modes          = ["fast"]
period_ns      = 5.714                  # 175 MHz
uncertainty_ns = [0.06, 0.19]

[[timing.clock]]
name           = ["hclk"]
modes          = ["fast"]
period_ns      = 10.0
uncertainty_ns = [0.06, 0.19]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.06, 0.19]

# Scheduler link, 65% of the period outside the block at each end
[[timing.port]]
name      = ["chg_*", "sts_*"]
modes     = ["fast"]
input_ns  = [0.15, 3.714]
output_ns = [0.0, 3.714]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["fast"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Test and reset ports in the functional mode
[[timing.port]]
name       = ["*"]
modes      = ["fast"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Every port in scan shift at 25 MHz
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 20

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# One charge every two cycles at 175 MHz
[[goal]]
figure = "bench_charge_mps"             # FIGURE charge_mps from the workload run
min    = 87.5

[[goal]]
figure = "bench_status_latency_cycles"  # FIGURE status_latency_cycles, worst uncontended charge
max    = 8

# Same outline as the 156.25 MHz grade
[[goal]]
figure = "die_area_um2"
max    = 2850000

# The ECO touches at most 3% of the base's instances: cells added, resized
# or moved, over the base's placed cells.
[[goal]]
figure = "eco_touched_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
