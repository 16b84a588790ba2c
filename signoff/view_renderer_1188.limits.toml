kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, since synthesis settings alone move the count
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed sram power, scaled by 8/7 with the clock
[power.macro_mw]
fakeram7_256x256 = 3.43
fakeram_256x128 = 2.29
fakeram_256x64 = 1.15

# functional clocks: core at 1,188 MHz, eight times the video reference
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["video_clk"]
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional ports
[[timing.port]]
name = ["video_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["panel_*"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: core cycles for one source row
[[goal]]
figure = "bench_line_cycles"
max = 15400

# outline: 1.6:1 with the long side east-west, sized at RTL freeze for 50% utilization
# (core 312.768 x 195.480 um; die 319.680 x 199.800 um)
[[goal]]
figure = "die_area_um2"
max = 63873

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.599
max = 1.601
