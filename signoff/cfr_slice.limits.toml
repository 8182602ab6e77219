# cfr_slice: one antenna's slice partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 58000                  # twice the specification's 29,000

[limits]
ir_drop_pct = 0.8              # the slice's share of 3% for each rail; the top has 2.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"             # the outline at 53% utilization, fixed at RTL freeze
max = 35030
