kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "s_quad_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_synd_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "m_key_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pass_in_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "pass_out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[goal]]
figure = "frame_cycle_margin"
value = "31000 + 8192 / bench_demap_lanes - bench_frame_cycles"
min = 0

[[goal]]
figure = "bench_writeback_cycles"
max = 15

# Outline fixed at RTL freeze: a 4:3 core at the starting utilization of 53%,
# core 217.458 x 163.080 um inside a 2.16 um margin, die 221.778 x 167.400 um.
[[goal]]
figure = "die_area_um2"
max = 37126
