# Bridle-DSC top level with the metal-only change of revision 1.2: limits of the specification
kind = "block"
kit = "asap7"
cells = 56000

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

# longest bound on a crossing between reg_clk and clk or on an asynchronous reset
[timing]
max_delay_ns = 0.714

# core clock, a quarter of the volume store's 5.6 GT/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# register clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.15, 0.15]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.15, 0.15]

# beamformer input, west edge
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# memory-fabric output, east edge, the farther neighbour
[[timing.port]]
name = ["fo_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
load_ff = 8.0

# register port, north edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports where the functional mode times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW a macro: the top's own tables; each lane counts with its own run's power, its 32 SRAMs included
[power]
macro_mw.fakeram7_256x32 = 2.5

# sustained rate at P = 2 (12 voxels a cycle, about 1.4 million cycles a 256-cube volume)
[[goal]]
figure = "bench_voxels_per_kcycle"
min = 11600

# zoomed-out geometry may stall to no less than half rate
[[goal]]
figure = "bench_zoom_voxels_per_kcycle"
min = 6000

# outline at RTL freeze: six lanes of about 1.3:1 at 62% starting utilization, two channels of at most 12 um and the spine
[[goal]]
figure = "die_area_um2"
max = 257000
