# ofdm_cfr_flat: the top with its eight slices' routed layouts merged in, judged as one flat layout
kind = "block"
kit = "asap7"
cells = 490000                 # twice the specification's 245,000 (eight slices of 29,000 and the top's 13,000)

[limits]
ir_drop_pct = 3.0              # the whole 3% for each rail, since the flat layout holds both levels' drops

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_256x32 = 3.0

[timing]
max_delay_ns = 1.0             # crossings between clk and pclk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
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

[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "uc_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles: first beat in to first sample out
max = 33000

[[goal]]
figure = "bench_symbol_cycles"      # FIGURE symbol_cycles: a slice's longest time on one symbol
max = 35677                         # the shortest symbol period, 2,192 samples at 61.44 Msps

[[goal]]
figure = "die_area_um2"             # the full outline: four slices and three 12 um channels wide, two slices and the spine high
max = 343820
