# Erinome-MXS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Link layers abut the south edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Fabric across the quadrant
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Tester at the scan shift rate
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_uplink_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_request_latency_cycles"
max = 10

[[goal]]
figure = "bench_response_latency_cycles"
max = 12

# Outline at RTL freeze: eight partitions at 64% in one row with the keep-out,
# about 2.4 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 230000
