kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_256x34 = 2.0
fakeram_256x128 = 3.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeram7_256x32 = 2.0
fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "ref_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["clk", "ref_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["rep_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[goal]]
figure = "bench_replica_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ack_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

[[goal]]
figure = "bench_completion_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 39383

[[goal]]
figure = "power_mw"
max = 55.5
