kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = ["rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["phy*_rx_data*", "phy*_rx_valid"]
modes = ["func"]
input_ns = [0.100, 0.350]
against = "pin"

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["retx_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_blocks_per_kcycle"
min = 814

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
max = 109500
