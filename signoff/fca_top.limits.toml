# fca_top: frame assembly, IFFT, branch filter and halfband, with four fca_partition blocks
kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.445]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 29.628
uncertainty_ns = [0.05, 0.889]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ingress, west edge, quarter clock
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 14.8]
output_ns = [0.0, 14.8]
driver = "sg13g2_buf_4"
load_ff = 10

# feeder output, east edge, fast clock
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# frame sync, east edge, fast clock
[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

# register port, south edge, register clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift, 40% of the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload, one feeder sample per fast cycle
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 1.0

# outline at RTL freeze: partitions 2x2 at 52% on the west half, 30 um channels
[[goal]]
figure = "die_area_um2"
max = 10100000
