kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_throughput_pct"
min = 99.99

[[goal]]
figure = "idle_latency_over_stages"
value = "bench_max_idle_latency_cycles - bench_stages"
max = 8

# outline of four slice pairs, the spine and the south block, with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 191000
