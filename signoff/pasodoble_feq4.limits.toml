kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.240
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 1.0, rflink_phy = 15.0 }

[[goal]]
figure = "bench_symbol_cycles"
max = 6720

[[goal]]
figure = "bench_latency_cycles"
max = 3800

# outline fixed at the four-stream derivative's first full pass: core
# 322.272 x 201.420 um (1.6:1 at 52%), die 326.592 x 205.792 um
[[goal]]
figure = "die_area_um2"
max = 67215
