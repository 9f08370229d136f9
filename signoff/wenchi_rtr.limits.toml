kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2987
uncertainty_ns = [0.008, 0.039]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["host*", "mem*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_throughput"
min = 0.70

[[goal]]
figure = "bench_max_passthrough_latency_cycles"
max = 8
