# ATI velocity engine: the specification's limits for the block ati_engine
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is left to the chip

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

# ring clock, functional, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# streams to the abutting tile DMA: 40% of the period each side
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# configuration ring
[[timing.port]]
name = "ring_s*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_load"
modes = ["func"]
input_ns = [0.0, 20.0]

# sustained workload at zero drift: 512 pairs in 513 cycles
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 998

# read of a look cell's last pixel to its output word, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 34

# outline from 53% starting utilization at RTL freeze: die 2260.8 x 1137.78 um
[[goal]]
figure = "die_area_um2"
max = 2572300
