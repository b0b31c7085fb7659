# Oviedo-TSB sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: the estimate of about 32,000 cells, corrected to trial synthesis at eight lanes, the
# fewest that reach six votes per cycle (95,545 to 97,226 logic cells, buffers and ties left out)
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.13
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# hit streams, west edge, from the abutting receiver
[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# stub stream, east edge, to the link serializer across the die
[[timing.port]]
name = ["stub*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 20.0

# AHB-Lite slave, south edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan and test ports, south edge, where the functional mode times them
[[timing.port]]
name = ["scan*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan shift at 20 MHz: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: votes per core cycle over the sustained workload
[[goal]]
figure = "bench_vote_rate"
min = 6.0

# latency: core cycles from a crossing's last hit to its last stub, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline, fixed at RTL freeze: die 3,569.76 x 2,388.96 um, core 3,549.60 x 2,366.28 um (3:2) for 52%
[[goal]]
figure = "die_area_um2"
min = 8528013
max = 8528015
