# fca_partition: one of the four identical beam partitions, hardened once
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# quarter clock at the partition's clock port
[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 29.628
uncertainty_ns = [0.05, 0.889]

# fast clock where the partition's SDC models the top's sync and reset launch
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
optional = true
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: 52% utilization of cells and memories
[[goal]]
figure = "die_area_um2"
max = 1165000
