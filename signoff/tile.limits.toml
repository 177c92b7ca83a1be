# rajgir_tile, the merge tile: eight copies in the engine
kind = "block"
kit = "asap7"
cells = 76000                  # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode: 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at RTL freeze: logic at 62% utilization, 0.65:1 (69.768 x 107.730 um)
[[goal]]
figure = "die_area_um2"
max = 7600
