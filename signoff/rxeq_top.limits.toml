kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 12

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 67957.7
