kind = "block"
kit = "asap7"
# Speed grade of gwd at 1.15 GHz: the same function, outline, pins and pin order as the
# 1.05 GHz grade. The planned size is about 72,000 cells; cells is set at twice that, as
# headroom for synthesis settings.
cells = 144000

[limits]
ir_drop_pct = 3

# Macro power at full load scales with the clock: 3 mW and 1.5 mW at 1.05 GHz
[power]
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram7_256x32 = 1.65
macro_mw.fakeram7_256x34 = 1.65
macro_mw.fakeregfile_128x64 = 1.65

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "gpu_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The neighbours' budgets keep their share of the period: 40% for the input
# assembler, 50% for the core links and 45% for the tiler, rounded up
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]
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

# The 1.05 GHz grade's outline, 274.320 x 205.740 um, so that either grade drops into the chip
[[goal]]
figure = "die_area_um2"
min = 56400
max = 56440
