kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.105, 0.295]
against = "pin"
both_edges = true

[[timing.port]]
name = ["cmd_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["trig_out"]
modes = ["func"]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.45, fakeregfile_64x64 = 2.23 }

[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 43461.0
