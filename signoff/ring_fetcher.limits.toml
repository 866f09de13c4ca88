kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 2.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.142
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_host"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "iommu_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_read_beat_pct"
min = 100

# outline fixed at RTL freeze: die 261.360 x 163.350 um, core 254.448 x 159.030 um
[[goal]]
figure = "die_area_um2"
min = 42690
max = 42697

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
