# Bridle-DSC lane partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000

# setup at SS 0.63 V 100 C, hold also at FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# core clock, a quarter of the volume store's 5.6 GT/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# the lane's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5

# outline at RTL freeze: about 1.3:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33000
