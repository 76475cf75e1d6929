# =============================================================================
# hts_b2.limits.toml  HTS shaper sign-off limits, two-bank derivative
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 134000                          # ceiling, twice the estimate: two banks take about a third off 100,000

[limits]
ir_drop_pct = 2.5                       # static drop on each rail

[routing]
top_layer        = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"          # TopMetal2 belongs to the chip

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

[timing]
max_slew_ns  = 1.0                      # core-net transition, the production figure from the start
max_delay_ns = 6.4                      # crossings and asynchronous inputs, one clk period

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.06, 0.19]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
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
modes     = ["func"]
input_ns  = [0.15, 4.16]
output_ns = [0.0, 4.16]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Test and reset ports in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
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

[[goal]]
figure = "bench_charge_mps"             # FIGURE charge_mps from the workload run
min    = 78.0

[[goal]]
figure = "bench_status_latency_cycles"  # FIGURE status_latency_cycles, worst uncontended charge
max    = 8

# Outline at 62% starting utilization: about 1.072 mm2 of cells (scan flops
# counted), spares and the 8 macros over a core of about 1,111 x 1,556 um,
# with the die's margins (about 1.77 mm2). The 7 mm2 ceiling lies above it.
[[goal]]
figure = "die_area_um2"
max    = 1790000
