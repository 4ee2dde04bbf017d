# Butterfly-MLD tile, one tree level, 1.2 GHz grade: the specification's limits with the grade's clock
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# first survivor in to first survivor out, from the tile testbench
[[goal]]
figure = "bench_latency_cycles"
max = 17

# outline at RTL freeze: 59.562 x 163.080 um, from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 9714
