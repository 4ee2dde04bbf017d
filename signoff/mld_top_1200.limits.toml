# Butterfly-MLD top with its eight tiles, 1.2 GHz grade: the specification's limits with the grade's clock
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_64x28 = 0.8

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west streams, from channel estimation
[[timing.port]]
name = ["r_*", "z_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east stream, to the LLR generator
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.410]
load_ff = 4.0

# AHB-Lite, with its bus reset
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# scan ports, and every port in scan shift: a quarter of the period each way
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# z acceptance to the first output beat, and the sustained rate, from the top testbench
[[goal]]
figure = "bench_latency_cycles"
max = 150

[[goal]]
figure = "bench_vectors_per_us"
min = 180

# outline at RTL freeze: 669.222 x 191.430 um (3.50:1), eight tiles in one row
[[goal]]
figure = "die_area_um2"
max = 128110
