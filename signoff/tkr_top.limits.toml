# Tirano-TKR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "act_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "wfill_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fp4_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "side_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "row_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
corner = "SS"

[[goal]]
figure = "bench_channels_per_cycle"
min = 64

[[goal]]
figure = "bench_max_fp4_latency_cycles"
max = 44

[[goal]]
figure = "fp4_latency_spread_cycles"
value = "bench_max_fp4_latency_cycles - bench_min_fp4_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_row_latency_cycles"
max = 52

# Die outline fixed at RTL freeze: partition 85.968 x 138.240 um at a
# starting utilization of 53%, eight placements, channels and the top
# column; die 434.688 x 304.320 um (1.428:1).
[[goal]]
figure = "die_area_um2"
max = 132285
