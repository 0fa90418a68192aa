# Dannevirke-DMS limits of the metal-only ECO at 103.95 MHz, from the block
# specification: the limits of level dms, and only metal and via layers up
# to Metal3 may change

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 31,000 cells. This value is a ceiling at twice the
# estimate, since synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 103.95 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 9.62
uncertainty_ns = [0.05, 0.29]

# Scan shift, 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.29]

# Stream from the binning block
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 4.8]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Stream to the serializer
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Other functional ports, held to the stream budgets
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan and test ports in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Two pixels per clock: a 1,920-pixel row in 960 clocks
[[goal]]
figure = "bench_row_clocks"
max    = 960

# Input beat to output pixel: two row periods of 1,540 clocks plus 20
[[goal]]
figure = "bench_latency_clocks"
max    = 3100

# Latency fixed for every pixel of every frame
[[goal]]
figure = "bench_latency_spread_clocks"
max    = 0

# Outline fixed at RTL freeze: bounding box 3,081.60 x 1,927.80 um
[[goal]]
figure = "die_area_um2"
max    = 5940709

# Metal-only change on the routed release 2.1 layout: every cell stays in
# its place, so the change uses placed spare cells, and the masks from Via3
# upwards are reused
[frozen]
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO: base layers and the masks from Via3 upwards are reused"
