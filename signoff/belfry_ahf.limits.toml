kind = "block"
kit = "asap7"
cells = 164000            # ceiling: twice the planned 82,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "verdict*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "miss*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.345]
load_ff = 10.0

[[timing.port]]
name = "fill*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_hits_per_kcycle"
min = 1990

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline, fixed at RTL freeze: a 2:1 die (width to height) at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 45250
max = 46300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
