kind = "block"
kit = "asap7"
# The planned size is about 72,000 cells, from trial synthesis at the largest accepted window
# (64 batches). cells is set at twice that, as headroom for synthesis settings.
cells = 144000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "gpu_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[goal]]
figure = "bench_tiler_prims_per_cycle"
min = 0.9

[[goal]]
figure = "bench_max_return_to_tiler_cycles"
max = 11

# Outline fixed at RTL freeze: 274.320 x 205.740 um, 4:3 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 56400
max = 56440
