# ----------------------------------------------------------------------------
# morecambe_ice_metal.limits.toml : specification limits, metal-only release
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Core clock, 160 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.19]

# Scan shift, 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.19]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West stream, reconstruction block alongside
[[timing.port]]
name      = "west_*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# East stream, coil-command block across the die
[[timing.port]]
name      = "east_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

# South edge in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Evaluation ends within 900 cycles of a frame's last beat
[[goal]]
figure = "bench_eval_latency_cycles"
max    = 900

# Back-to-back frames are never stalled
[[goal]]
figure = "bench_west_stall_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The metal-only release keeps the outline of the 160 MHz block
[[goal]]
figure = "die_area_um2"
max    = 4650000
