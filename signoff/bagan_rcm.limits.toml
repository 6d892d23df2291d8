# Bagan-RCM sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 29,000 cells; this is twice that, as a ceiling
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets in functional mode
[[timing.port]]
name     = ["strip_*"]
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = ["seg_*"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["match_*"]
modes     = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional   = true

# Port budgets in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# Latency from the last strip word to the last match word, in cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 12

# Sustained throughput, core cycles per crossing
[[goal]]
figure = "bench_cycles_per_crossing"
max    = 3.0

# Outline frozen at base RTL freeze: 52% utilization of the free core by
# the scan-inserted netlist, core 1,473.60 x 1,050.84 um, die 1,496.64 x
# 1,073.52 um. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
max    = 1606673
