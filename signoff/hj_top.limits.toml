# Lynchet-HJ top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 15,000 cells; ceiling at twice that
cells = 30000

# 3% static drop at 1.25x sustained-probe power is 2.4% at that power; the top's share
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks, functional and BIST
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# Scan shift at 100 MHz on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingress lanes; the column-scan unit abuts (ready is an output)
[[timing.port]]
name = "ing*"
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

# Egress lanes; the aggregation unit abuts
[[timing.port]]
name = "egr*"
modes = ["func", "bist"]
output_ns = [0.0, 0.375]

# AHB-Lite at half the hclk period
[[timing.port]]
name = "haddr*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "htrans*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hsize*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hwdata*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hwrite"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hsel"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hready"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

# hresetn is released synchronously to hclk (AMBA) and timed as an input
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "hrdata*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "hreadyout"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "hresp"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# JTAG at half the tck period
[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdo*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_probe_rate"
min = 8.0

[[goal]]
figure = "bench_probe_latency"
max = 10

[[goal]]
figure = "bench_build_extra_cycles"
max = 0

# Outline at RTL freeze: 179.604 x 714.150 um, eight slices in one column
# with the west, east and south strips
[[goal]]
figure = "die_area_um2"
max = 128265
