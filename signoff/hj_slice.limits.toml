# Lynchet-HJ slice partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 21,000 cells; ceiling at twice that
cells = 42000

# 3% static drop at 1.25x sustained-probe power is 2.4% at that power; the slice's share
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Targets are at the slow corner; 2.0 mW for each macro read every cycle
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0

# Core clock, functional and BIST
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 155.52 x 77.76 um, 2:1, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 12094
