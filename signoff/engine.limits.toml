# rajgir_engine, the top level: eight rajgir_tile copies and 14 SRAMs
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000 cells of this level

[limits]
ir_drop_pct = 1.5              # the engine's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 2.0

# core clock, functional mode: 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# AXI4 read master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# A stream in, C stream out
[[timing.port]]
name = ["a_*", "c_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# reduction bus, neighbors abut
[[timing.port]]
name = ["rbus_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
load_ff = 5.0

# APB3 at 40% of its period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained products per cycle, B rows resident (FIGURE products_per_cycle)
[[goal]]
figure = "bench_products_per_cycle"
min = 15.5

# outline at RTL freeze: tiles, SRAMs and logic at 62% utilization, 4.5:1 (778.032 x 175.770 um)
[[goal]]
figure = "die_area_um2"
max = 138000
