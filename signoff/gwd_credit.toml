# Release 1.2: the credit pulse right after the restart answer counted, and release 1.1's tie flops
# on the scan chains, as a functional ECO on release 1.1's routed database. Apart from the files,
# the frozen table, the goals and the views, every setting is release 1.0's.
include = ["signoff/gwd.limits.toml", "signoff/gwd_credit.except.toml"]
design = "build/credit/src/design.json"

# The ECO's layout stands beside release 1.0's, and its netlist is proved against the patched RTL's
# synthesis
[vars]
results = "build/flow/results/asap7/gwd/base"

[files]
synth = "build/credit/synth/gwd.v"
def = "$results/9_credit.def"
gds = "$results/9_credit.gds"

# Against release 1.1's routed database. The exceptions, in the included list, are the gates of the
# released layout that only the replaced cones read, and release 1.1's tie flops, which become scan
# flops, join the chains and move to other clock leaves.
[frozen]
start = "$results/8_rotate.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the removed gates fed only the credit counters' data inputs that the ECO rewired; the tie flops of release 1.1 are swapped for their scan twins, legalised in place and moved to leaves with room"

# ECO size, bounded from the patch's synthesized cone: 566 gates copied and 270 removed, 28 flops
# swapped, and up to 600 cells of repair (hold buffers on the new scan hops among them). The nets
# are the cones' own (about 600), their 193 leaves, the 64 rewired data inputs, the 28 flops' nets
# and clock leaves, and about as many again that the router moves around them.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "nets_rerouted"
max = 2500

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 28

[[goal]]
figure = "cells_moved"
max = 28

# The fix: a core that grants its single credit right after the restart answer gets every one of
# its 12 batches (release 1.1 sent it none)
[[goal]]
figure = "bench_credit_single_core_batches"
min = 12

# The tie rule of release 1.1 still holds
[[goal]]
figure = "bench_rotate_least_share"
min = 11

[[goal]]
figure = "bench_rotate_most_share"
max = 13

# The locked budgets cover the links in func and the scan ports in shift. The links keep their
# func budgets through shift, the scan ports get half a period in func, and the clock and reset
# pins have the same driver as every port.
[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "disp*"
modes = ["shift"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "gpu_*"
driver = "BUFx2_ASAP7_75t_L"

# The main bench may not reach inside the design, so the macro pin watchers of the specification's
# bank and queue rules run in a second bench of the same top, which binds them into the macro
# models.
[[extra_bench]]
top = "gwd_tb"
files = ["build/credit/src/tb/gwd_tb_pkg.sv", "build/credit/src/tb/gwd_core_model.sv", "build/credit/src/tb/gwd_tiler_model.sv",
  "build/credit/src/tb/gwd_scoreboard.sv", "build/credit/src/tb/gwd_tb.sv", "build/credit/src/tb/gwd_macro_watch.sv"]
plusargs = ["+test=workload", "+test=findings +also_rotate"]

[[mode]]
name = "func"
sdc = ["constraints/gwd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gwd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous pin, synchronized by the two stages of gwd_sync"

# The interface fixes these fields: dispatch bits 95 to 86 are always 0 and return bit 109 is
# ignored.
[[allow]]
what = "constant_output"
names = ["disp*_data[86]", "disp*_data[87]", "disp*_data[88]", "disp*_data[89]", "disp*_data[90]", "disp*_data[91]", "disp*_data[92]", "disp*_data[93]", "disp*_data[94]", "disp*_data[95]"]
reason = "dispatch beat bits 95 to 86 are a zero field of the link"

[[allow]]
what = "unread_input"
names = ["ret*_data[109]"]
reason = "return beat bit 109 is an ignored field of the link"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
# Generated by flow/bumps.py --def build/flow/gwd_floorplan.def --pitch 50 --row-offset 12.5 --pad-step 2
sources.VDD = [
  ["M9", 29.267, 9.370],
  ["M9", 29.267, 11.370],
  ["M9", 29.267, 13.370],
  ["M9", 29.267, 15.370],
  ["M9", 29.267, 17.370],
  ["M9", 29.267, 19.370],
  ["M9", 29.267, 21.370],
  ["M9", 33.113, 9.370],
  ["M9", 33.113, 11.370],
  ["M9", 33.113, 13.370],
  ["M9", 33.113, 15.370],
  ["M9", 33.113, 17.370],
  ["M9", 33.113, 19.370],
  ["M9", 33.113, 21.370],
  ["M9", 36.959, 9.370],
  ["M9", 36.959, 11.370],
  ["M9", 36.959, 13.370],
  ["M9", 36.959, 15.370],
  ["M9", 36.959, 17.370],
  ["M9", 36.959, 19.370],
  ["M9", 36.959, 21.370],
  ["M9", 40.805, 9.370],
  ["M9", 40.805, 11.370],
  ["M9", 40.805, 13.370],
  ["M9", 40.805, 15.370],
  ["M9", 40.805, 17.370],
  ["M9", 40.805, 19.370],
  ["M9", 40.805, 21.370],
  ["M9", 44.651, 9.370],
  ["M9", 44.651, 11.370],
  ["M9", 44.651, 13.370],
  ["M9", 44.651, 15.370],
  ["M9", 44.651, 17.370],
  ["M9", 44.651, 19.370],
  ["M9", 44.651, 21.370],
  ["M9", 29.267, 59.370],
  ["M9", 29.267, 61.370],
  ["M9", 29.267, 63.370],
  ["M9", 29.267, 65.370],
  ["M9", 29.267, 67.370],
  ["M9", 29.267, 69.370],
  ["M9", 29.267, 71.370],
  ["M9", 33.113, 59.370],
  ["M9", 33.113, 61.370],
  ["M9", 33.113, 63.370],
  ["M9", 33.113, 65.370],
  ["M9", 33.113, 67.370],
  ["M9", 33.113, 69.370],
  ["M9", 33.113, 71.370],
  ["M9", 36.959, 59.370],
  ["M9", 36.959, 61.370],
  ["M9", 36.959, 63.370],
  ["M9", 36.959, 65.370],
  ["M9", 36.959, 67.370],
  ["M9", 36.959, 69.370],
  ["M9", 36.959, 71.370],
  ["M9", 40.805, 59.370],
  ["M9", 40.805, 61.370],
  ["M9", 40.805, 63.370],
  ["M9", 40.805, 65.370],
  ["M9", 40.805, 67.370],
  ["M9", 40.805, 69.370],
  ["M9", 40.805, 71.370],
  ["M9", 44.651, 59.370],
  ["M9", 44.651, 61.370],
  ["M9", 44.651, 63.370],
  ["M9", 44.651, 65.370],
  ["M9", 44.651, 67.370],
  ["M9", 44.651, 69.370],
  ["M9", 44.651, 71.370],
  ["M9", 29.267, 109.370],
  ["M9", 29.267, 111.370],
  ["M9", 29.267, 113.370],
  ["M9", 29.267, 115.370],
  ["M9", 29.267, 117.370],
  ["M9", 29.267, 119.370],
  ["M9", 29.267, 121.370],
  ["M9", 33.113, 109.370],
  ["M9", 33.113, 111.370],
  ["M9", 33.113, 113.370],
  ["M9", 33.113, 115.370],
  ["M9", 33.113, 117.370],
  ["M9", 33.113, 119.370],
  ["M9", 33.113, 121.370],
  ["M9", 36.959, 109.370],
  ["M9", 36.959, 111.370],
  ["M9", 36.959, 113.370],
  ["M9", 36.959, 115.370],
  ["M9", 36.959, 117.370],
  ["M9", 36.959, 119.370],
  ["M9", 36.959, 121.370],
  ["M9", 40.805, 109.370],
  ["M9", 40.805, 111.370],
  ["M9", 40.805, 113.370],
  ["M9", 40.805, 115.370],
  ["M9", 40.805, 117.370],
  ["M9", 40.805, 119.370],
  ["M9", 40.805, 121.370],
  ["M9", 44.651, 109.370],
  ["M9", 44.651, 111.370],
  ["M9", 44.651, 113.370],
  ["M9", 44.651, 115.370],
  ["M9", 44.651, 117.370],
  ["M9", 44.651, 119.370],
  ["M9", 44.651, 121.370],
  ["M9", 29.267, 159.370],
  ["M9", 29.267, 161.370],
  ["M9", 29.267, 163.370],
  ["M9", 29.267, 165.370],
  ["M9", 29.267, 167.370],
  ["M9", 29.267, 169.370],
  ["M9", 29.267, 171.370],
  ["M9", 33.113, 159.370],
  ["M9", 33.113, 161.370],
  ["M9", 33.113, 163.370],
  ["M9", 33.113, 165.370],
  ["M9", 33.113, 167.370],
  ["M9", 33.113, 169.370],
  ["M9", 33.113, 171.370],
  ["M9", 36.959, 159.370],
  ["M9", 36.959, 161.370],
  ["M9", 36.959, 163.370],
  ["M9", 36.959, 165.370],
  ["M9", 36.959, 167.370],
  ["M9", 36.959, 169.370],
  ["M9", 36.959, 171.370],
  ["M9", 40.805, 159.370],
  ["M9", 40.805, 161.370],
  ["M9", 40.805, 163.370],
  ["M9", 40.805, 165.370],
  ["M9", 40.805, 167.370],
  ["M9", 40.805, 169.370],
  ["M9", 40.805, 171.370],
  ["M9", 44.651, 159.370],
  ["M9", 44.651, 161.370],
  ["M9", 44.651, 163.370],
  ["M9", 44.651, 165.370],
  ["M9", 44.651, 167.370],
  ["M9", 44.651, 169.370],
  ["M9", 44.651, 171.370],
  ["M9", 79.265, 9.370],
  ["M9", 79.265, 11.370],
  ["M9", 79.265, 13.370],
  ["M9", 79.265, 15.370],
  ["M9", 79.265, 17.370],
  ["M9", 79.265, 19.370],
  ["M9", 79.265, 21.370],
  ["M9", 83.111, 9.370],
  ["M9", 83.111, 11.370],
  ["M9", 83.111, 13.370],
  ["M9", 83.111, 15.370],
  ["M9", 83.111, 17.370],
  ["M9", 83.111, 19.370],
  ["M9", 83.111, 21.370],
  ["M9", 86.957, 9.370],
  ["M9", 86.957, 11.370],
  ["M9", 86.957, 13.370],
  ["M9", 86.957, 15.370],
  ["M9", 86.957, 17.370],
  ["M9", 86.957, 19.370],
  ["M9", 86.957, 21.370],
  ["M9", 90.803, 9.370],
  ["M9", 90.803, 11.370],
  ["M9", 90.803, 13.370],
  ["M9", 90.803, 15.370],
  ["M9", 90.803, 17.370],
  ["M9", 90.803, 19.370],
  ["M9", 90.803, 21.370],
  ["M9", 94.649, 9.370],
  ["M9", 94.649, 11.370],
  ["M9", 94.649, 13.370],
  ["M9", 94.649, 15.370],
  ["M9", 94.649, 17.370],
  ["M9", 94.649, 19.370],
  ["M9", 94.649, 21.370],
  ["M9", 79.265, 59.370],
  ["M9", 79.265, 61.370],
  ["M9", 79.265, 63.370],
  ["M9", 79.265, 65.370],
  ["M9", 79.265, 67.370],
  ["M9", 79.265, 69.370],
  ["M9", 79.265, 71.370],
  ["M9", 83.111, 59.370],
  ["M9", 83.111, 61.370],
  ["M9", 83.111, 63.370],
  ["M9", 83.111, 65.370],
  ["M9", 83.111, 67.370],
  ["M9", 83.111, 69.370],
  ["M9", 83.111, 71.370],
  ["M9", 86.957, 59.370],
  ["M9", 86.957, 61.370],
  ["M9", 86.957, 63.370],
  ["M9", 86.957, 65.370],
  ["M9", 86.957, 67.370],
  ["M9", 86.957, 69.370],
  ["M9", 86.957, 71.370],
  ["M9", 90.803, 59.370],
  ["M9", 90.803, 61.370],
  ["M9", 90.803, 63.370],
  ["M9", 90.803, 65.370],
  ["M9", 90.803, 67.370],
  ["M9", 90.803, 69.370],
  ["M9", 90.803, 71.370],
  ["M9", 94.649, 59.370],
  ["M9", 94.649, 61.370],
  ["M9", 94.649, 63.370],
  ["M9", 94.649, 65.370],
  ["M9", 94.649, 67.370],
  ["M9", 94.649, 69.370],
  ["M9", 94.649, 71.370],
  ["M9", 79.265, 109.370],
  ["M9", 79.265, 111.370],
  ["M9", 79.265, 113.370],
  ["M9", 79.265, 115.370],
  ["M9", 79.265, 117.370],
  ["M9", 79.265, 119.370],
  ["M9", 79.265, 121.370],
  ["M9", 83.111, 109.370],
  ["M9", 83.111, 111.370],
  ["M9", 83.111, 113.370],
  ["M9", 83.111, 115.370],
  ["M9", 83.111, 117.370],
  ["M9", 83.111, 119.370],
  ["M9", 83.111, 121.370],
  ["M9", 86.957, 109.370],
  ["M9", 86.957, 111.370],
  ["M9", 86.957, 113.370],
  ["M9", 86.957, 115.370],
  ["M9", 86.957, 117.370],
  ["M9", 86.957, 119.370],
  ["M9", 86.957, 121.370],
  ["M9", 90.803, 109.370],
  ["M9", 90.803, 111.370],
  ["M9", 90.803, 113.370],
  ["M9", 90.803, 115.370],
  ["M9", 90.803, 117.370],
  ["M9", 90.803, 119.370],
  ["M9", 90.803, 121.370],
  ["M9", 94.649, 109.370],
  ["M9", 94.649, 111.370],
  ["M9", 94.649, 113.370],
  ["M9", 94.649, 115.370],
  ["M9", 94.649, 117.370],
  ["M9", 94.649, 119.370],
  ["M9", 94.649, 121.370],
  ["M9", 79.265, 159.370],
  ["M9", 79.265, 161.370],
  ["M9", 79.265, 163.370],
  ["M9", 79.265, 165.370],
  ["M9", 79.265, 167.370],
  ["M9", 79.265, 169.370],
  ["M9", 79.265, 171.370],
  ["M9", 83.111, 159.370],
  ["M9", 83.111, 161.370],
  ["M9", 83.111, 163.370],
  ["M9", 83.111, 165.370],
  ["M9", 83.111, 167.370],
  ["M9", 83.111, 169.370],
  ["M9", 83.111, 171.370],
  ["M9", 86.957, 159.370],
  ["M9", 86.957, 161.370],
  ["M9", 86.957, 163.370],
  ["M9", 86.957, 165.370],
  ["M9", 86.957, 167.370],
  ["M9", 86.957, 169.370],
  ["M9", 86.957, 171.370],
  ["M9", 90.803, 159.370],
  ["M9", 90.803, 161.370],
  ["M9", 90.803, 163.370],
  ["M9", 90.803, 165.370],
  ["M9", 90.803, 167.370],
  ["M9", 90.803, 169.370],
  ["M9", 90.803, 171.370],
  ["M9", 94.649, 159.370],
  ["M9", 94.649, 161.370],
  ["M9", 94.649, 163.370],
  ["M9", 94.649, 165.370],
  ["M9", 94.649, 167.370],
  ["M9", 94.649, 169.370],
  ["M9", 94.649, 171.370],
  ["M9", 129.263, 9.370],
  ["M9", 129.263, 11.370],
  ["M9", 129.263, 13.370],
  ["M9", 129.263, 15.370],
  ["M9", 129.263, 17.370],
  ["M9", 129.263, 19.370],
  ["M9", 129.263, 21.370],
  ["M9", 133.109, 9.370],
  ["M9", 133.109, 11.370],
  ["M9", 133.109, 13.370],
  ["M9", 133.109, 15.370],
  ["M9", 133.109, 17.370],
  ["M9", 133.109, 19.370],
  ["M9", 133.109, 21.370],
  ["M9", 136.955, 9.370],
  ["M9", 136.955, 11.370],
  ["M9", 136.955, 13.370],
  ["M9", 136.955, 15.370],
  ["M9", 136.955, 17.370],
  ["M9", 136.955, 19.370],
  ["M9", 136.955, 21.370],
  ["M9", 140.801, 9.370],
  ["M9", 140.801, 11.370],
  ["M9", 140.801, 13.370],
  ["M9", 140.801, 15.370],
  ["M9", 140.801, 17.370],
  ["M9", 140.801, 19.370],
  ["M9", 140.801, 21.370],
  ["M9", 144.647, 9.370],
  ["M9", 144.647, 11.370],
  ["M9", 144.647, 13.370],
  ["M9", 144.647, 15.370],
  ["M9", 144.647, 17.370],
  ["M9", 144.647, 19.370],
  ["M9", 144.647, 21.370],
  ["M9", 129.263, 59.370],
  ["M9", 129.263, 61.370],
  ["M9", 129.263, 63.370],
  ["M9", 129.263, 65.370],
  ["M9", 129.263, 67.370],
  ["M9", 129.263, 69.370],
  ["M9", 129.263, 71.370],
  ["M9", 133.109, 59.370],
  ["M9", 133.109, 61.370],
  ["M9", 133.109, 63.370],
  ["M9", 133.109, 65.370],
  ["M9", 133.109, 67.370],
  ["M9", 133.109, 69.370],
  ["M9", 133.109, 71.370],
  ["M9", 136.955, 59.370],
  ["M9", 136.955, 61.370],
  ["M9", 136.955, 63.370],
  ["M9", 136.955, 65.370],
  ["M9", 136.955, 67.370],
  ["M9", 136.955, 69.370],
  ["M9", 136.955, 71.370],
  ["M9", 140.801, 59.370],
  ["M9", 140.801, 61.370],
  ["M9", 140.801, 63.370],
  ["M9", 140.801, 65.370],
  ["M9", 140.801, 67.370],
  ["M9", 140.801, 69.370],
  ["M9", 140.801, 71.370],
  ["M9", 144.647, 59.370],
  ["M9", 144.647, 61.370],
  ["M9", 144.647, 63.370],
  ["M9", 144.647, 65.370],
  ["M9", 144.647, 67.370],
  ["M9", 144.647, 69.370],
  ["M9", 144.647, 71.370],
  ["M9", 129.263, 109.370],
  ["M9", 129.263, 111.370],
  ["M9", 129.263, 113.370],
  ["M9", 129.263, 115.370],
  ["M9", 129.263, 117.370],
  ["M9", 129.263, 119.370],
  ["M9", 129.263, 121.370],
  ["M9", 133.109, 109.370],
  ["M9", 133.109, 111.370],
  ["M9", 133.109, 113.370],
  ["M9", 133.109, 115.370],
  ["M9", 133.109, 117.370],
  ["M9", 133.109, 119.370],
  ["M9", 133.109, 121.370],
  ["M9", 136.955, 109.370],
  ["M9", 136.955, 111.370],
  ["M9", 136.955, 113.370],
  ["M9", 136.955, 115.370],
  ["M9", 136.955, 117.370],
  ["M9", 136.955, 119.370],
  ["M9", 136.955, 121.370],
  ["M9", 140.801, 109.370],
  ["M9", 140.801, 111.370],
  ["M9", 140.801, 113.370],
  ["M9", 140.801, 115.370],
  ["M9", 140.801, 117.370],
  ["M9", 140.801, 119.370],
  ["M9", 140.801, 121.370],
  ["M9", 144.647, 109.370],
  ["M9", 144.647, 111.370],
  ["M9", 144.647, 113.370],
  ["M9", 144.647, 115.370],
  ["M9", 144.647, 117.370],
  ["M9", 144.647, 119.370],
  ["M9", 144.647, 121.370],
  ["M9", 129.263, 159.370],
  ["M9", 129.263, 161.370],
  ["M9", 129.263, 163.370],
  ["M9", 129.263, 165.370],
  ["M9", 129.263, 167.370],
  ["M9", 129.263, 169.370],
  ["M9", 129.263, 171.370],
  ["M9", 133.109, 159.370],
  ["M9", 133.109, 161.370],
  ["M9", 133.109, 163.370],
  ["M9", 133.109, 165.370],
  ["M9", 133.109, 167.370],
  ["M9", 133.109, 169.370],
  ["M9", 133.109, 171.370],
  ["M9", 136.955, 159.370],
  ["M9", 136.955, 161.370],
  ["M9", 136.955, 163.370],
  ["M9", 136.955, 165.370],
  ["M9", 136.955, 167.370],
  ["M9", 136.955, 169.370],
  ["M9", 136.955, 171.370],
  ["M9", 140.801, 159.370],
  ["M9", 140.801, 161.370],
  ["M9", 140.801, 163.370],
  ["M9", 140.801, 165.370],
  ["M9", 140.801, 167.370],
  ["M9", 140.801, 169.370],
  ["M9", 140.801, 171.370],
  ["M9", 144.647, 159.370],
  ["M9", 144.647, 161.370],
  ["M9", 144.647, 163.370],
  ["M9", 144.647, 165.370],
  ["M9", 144.647, 167.370],
  ["M9", 144.647, 169.370],
  ["M9", 144.647, 171.370],
  ["M9", 179.261, 9.370],
  ["M9", 179.261, 11.370],
  ["M9", 179.261, 13.370],
  ["M9", 179.261, 15.370],
  ["M9", 179.261, 17.370],
  ["M9", 179.261, 19.370],
  ["M9", 179.261, 21.370],
  ["M9", 183.107, 9.370],
  ["M9", 183.107, 11.370],
  ["M9", 183.107, 13.370],
  ["M9", 183.107, 15.370],
  ["M9", 183.107, 17.370],
  ["M9", 183.107, 19.370],
  ["M9", 183.107, 21.370],
  ["M9", 186.953, 9.370],
  ["M9", 186.953, 11.370],
  ["M9", 186.953, 13.370],
  ["M9", 186.953, 15.370],
  ["M9", 186.953, 17.370],
  ["M9", 186.953, 19.370],
  ["M9", 186.953, 21.370],
  ["M9", 190.799, 9.370],
  ["M9", 190.799, 11.370],
  ["M9", 190.799, 13.370],
  ["M9", 190.799, 15.370],
  ["M9", 190.799, 17.370],
  ["M9", 190.799, 19.370],
  ["M9", 190.799, 21.370],
  ["M9", 194.645, 9.370],
  ["M9", 194.645, 11.370],
  ["M9", 194.645, 13.370],
  ["M9", 194.645, 15.370],
  ["M9", 194.645, 17.370],
  ["M9", 194.645, 19.370],
  ["M9", 194.645, 21.370],
  ["M9", 179.261, 59.370],
  ["M9", 179.261, 61.370],
  ["M9", 179.261, 63.370],
  ["M9", 179.261, 65.370],
  ["M9", 179.261, 67.370],
  ["M9", 179.261, 69.370],
  ["M9", 179.261, 71.370],
  ["M9", 183.107, 59.370],
  ["M9", 183.107, 61.370],
  ["M9", 183.107, 63.370],
  ["M9", 183.107, 65.370],
  ["M9", 183.107, 67.370],
  ["M9", 183.107, 69.370],
  ["M9", 183.107, 71.370],
  ["M9", 186.953, 59.370],
  ["M9", 186.953, 61.370],
  ["M9", 186.953, 63.370],
  ["M9", 186.953, 65.370],
  ["M9", 186.953, 67.370],
  ["M9", 186.953, 69.370],
  ["M9", 186.953, 71.370],
  ["M9", 190.799, 59.370],
  ["M9", 190.799, 61.370],
  ["M9", 190.799, 63.370],
  ["M9", 190.799, 65.370],
  ["M9", 190.799, 67.370],
  ["M9", 190.799, 69.370],
  ["M9", 190.799, 71.370],
  ["M9", 194.645, 59.370],
  ["M9", 194.645, 61.370],
  ["M9", 194.645, 63.370],
  ["M9", 194.645, 65.370],
  ["M9", 194.645, 67.370],
  ["M9", 194.645, 69.370],
  ["M9", 194.645, 71.370],
  ["M9", 179.261, 109.370],
  ["M9", 179.261, 111.370],
  ["M9", 179.261, 113.370],
  ["M9", 179.261, 115.370],
  ["M9", 179.261, 117.370],
  ["M9", 179.261, 119.370],
  ["M9", 179.261, 121.370],
  ["M9", 183.107, 109.370],
  ["M9", 183.107, 111.370],
  ["M9", 183.107, 113.370],
  ["M9", 183.107, 115.370],
  ["M9", 183.107, 117.370],
  ["M9", 183.107, 119.370],
  ["M9", 183.107, 121.370],
  ["M9", 186.953, 109.370],
  ["M9", 186.953, 111.370],
  ["M9", 186.953, 113.370],
  ["M9", 186.953, 115.370],
  ["M9", 186.953, 117.370],
  ["M9", 186.953, 119.370],
  ["M9", 186.953, 121.370],
  ["M9", 190.799, 109.370],
  ["M9", 190.799, 111.370],
  ["M9", 190.799, 113.370],
  ["M9", 190.799, 115.370],
  ["M9", 190.799, 117.370],
  ["M9", 190.799, 119.370],
  ["M9", 190.799, 121.370],
  ["M9", 194.645, 109.370],
  ["M9", 194.645, 111.370],
  ["M9", 194.645, 113.370],
  ["M9", 194.645, 115.370],
  ["M9", 194.645, 117.370],
  ["M9", 194.645, 119.370],
  ["M9", 194.645, 121.370],
  ["M9", 179.261, 159.370],
  ["M9", 179.261, 161.370],
  ["M9", 179.261, 163.370],
  ["M9", 179.261, 165.370],
  ["M9", 179.261, 167.370],
  ["M9", 179.261, 169.370],
  ["M9", 179.261, 171.370],
  ["M9", 183.107, 159.370],
  ["M9", 183.107, 161.370],
  ["M9", 183.107, 163.370],
  ["M9", 183.107, 165.370],
  ["M9", 183.107, 167.370],
  ["M9", 183.107, 169.370],
  ["M9", 183.107, 171.370],
  ["M9", 186.953, 159.370],
  ["M9", 186.953, 161.370],
  ["M9", 186.953, 163.370],
  ["M9", 186.953, 165.370],
  ["M9", 186.953, 167.370],
  ["M9", 186.953, 169.370],
  ["M9", 186.953, 171.370],
  ["M9", 190.799, 159.370],
  ["M9", 190.799, 161.370],
  ["M9", 190.799, 163.370],
  ["M9", 190.799, 165.370],
  ["M9", 190.799, 167.370],
  ["M9", 190.799, 169.370],
  ["M9", 190.799, 171.370],
  ["M9", 194.645, 159.370],
  ["M9", 194.645, 161.370],
  ["M9", 194.645, 163.370],
  ["M9", 194.645, 165.370],
  ["M9", 194.645, 167.370],
  ["M9", 194.645, 169.370],
  ["M9", 194.645, 171.370],
  ["M9", 229.259, 9.370],
  ["M9", 229.259, 11.370],
  ["M9", 229.259, 13.370],
  ["M9", 229.259, 15.370],
  ["M9", 229.259, 17.370],
  ["M9", 229.259, 19.370],
  ["M9", 229.259, 21.370],
  ["M9", 233.105, 9.370],
  ["M9", 233.105, 11.370],
  ["M9", 233.105, 13.370],
  ["M9", 233.105, 15.370],
  ["M9", 233.105, 17.370],
  ["M9", 233.105, 19.370],
  ["M9", 233.105, 21.370],
  ["M9", 236.951, 9.370],
  ["M9", 236.951, 11.370],
  ["M9", 236.951, 13.370],
  ["M9", 236.951, 15.370],
  ["M9", 236.951, 17.370],
  ["M9", 236.951, 19.370],
  ["M9", 236.951, 21.370],
  ["M9", 240.797, 9.370],
  ["M9", 240.797, 11.370],
  ["M9", 240.797, 13.370],
  ["M9", 240.797, 15.370],
  ["M9", 240.797, 17.370],
  ["M9", 240.797, 19.370],
  ["M9", 240.797, 21.370],
  ["M9", 244.643, 9.370],
  ["M9", 244.643, 11.370],
  ["M9", 244.643, 13.370],
  ["M9", 244.643, 15.370],
  ["M9", 244.643, 17.370],
  ["M9", 244.643, 19.370],
  ["M9", 244.643, 21.370],
  ["M9", 229.259, 59.370],
  ["M9", 229.259, 61.370],
  ["M9", 229.259, 63.370],
  ["M9", 229.259, 65.370],
  ["M9", 229.259, 67.370],
  ["M9", 229.259, 69.370],
  ["M9", 229.259, 71.370],
  ["M9", 233.105, 59.370],
  ["M9", 233.105, 61.370],
  ["M9", 233.105, 63.370],
  ["M9", 233.105, 65.370],
  ["M9", 233.105, 67.370],
  ["M9", 233.105, 69.370],
  ["M9", 233.105, 71.370],
  ["M9", 236.951, 59.370],
  ["M9", 236.951, 61.370],
  ["M9", 236.951, 63.370],
  ["M9", 236.951, 65.370],
  ["M9", 236.951, 67.370],
  ["M9", 236.951, 69.370],
  ["M9", 236.951, 71.370],
  ["M9", 240.797, 59.370],
  ["M9", 240.797, 61.370],
  ["M9", 240.797, 63.370],
  ["M9", 240.797, 65.370],
  ["M9", 240.797, 67.370],
  ["M9", 240.797, 69.370],
  ["M9", 240.797, 71.370],
  ["M9", 244.643, 59.370],
  ["M9", 244.643, 61.370],
  ["M9", 244.643, 63.370],
  ["M9", 244.643, 65.370],
  ["M9", 244.643, 67.370],
  ["M9", 244.643, 69.370],
  ["M9", 244.643, 71.370],
  ["M9", 229.259, 109.370],
  ["M9", 229.259, 111.370],
  ["M9", 229.259, 113.370],
  ["M9", 229.259, 115.370],
  ["M9", 229.259, 117.370],
  ["M9", 229.259, 119.370],
  ["M9", 229.259, 121.370],
  ["M9", 233.105, 109.370],
  ["M9", 233.105, 111.370],
  ["M9", 233.105, 113.370],
  ["M9", 233.105, 115.370],
  ["M9", 233.105, 117.370],
  ["M9", 233.105, 119.370],
  ["M9", 233.105, 121.370],
  ["M9", 236.951, 109.370],
  ["M9", 236.951, 111.370],
  ["M9", 236.951, 113.370],
  ["M9", 236.951, 115.370],
  ["M9", 236.951, 117.370],
  ["M9", 236.951, 119.370],
  ["M9", 236.951, 121.370],
  ["M9", 240.797, 109.370],
  ["M9", 240.797, 111.370],
  ["M9", 240.797, 113.370],
  ["M9", 240.797, 115.370],
  ["M9", 240.797, 117.370],
  ["M9", 240.797, 119.370],
  ["M9", 240.797, 121.370],
  ["M9", 244.643, 109.370],
  ["M9", 244.643, 111.370],
  ["M9", 244.643, 113.370],
  ["M9", 244.643, 115.370],
  ["M9", 244.643, 117.370],
  ["M9", 244.643, 119.370],
  ["M9", 244.643, 121.370],
  ["M9", 229.259, 159.370],
  ["M9", 229.259, 161.370],
  ["M9", 229.259, 163.370],
  ["M9", 229.259, 165.370],
  ["M9", 229.259, 167.370],
  ["M9", 229.259, 169.370],
  ["M9", 229.259, 171.370],
  ["M9", 233.105, 159.370],
  ["M9", 233.105, 161.370],
  ["M9", 233.105, 163.370],
  ["M9", 233.105, 165.370],
  ["M9", 233.105, 167.370],
  ["M9", 233.105, 169.370],
  ["M9", 233.105, 171.370],
  ["M9", 236.951, 159.370],
  ["M9", 236.951, 161.370],
  ["M9", 236.951, 163.370],
  ["M9", 236.951, 165.370],
  ["M9", 236.951, 167.370],
  ["M9", 236.951, 169.370],
  ["M9", 236.951, 171.370],
  ["M9", 240.797, 159.370],
  ["M9", 240.797, 161.370],
  ["M9", 240.797, 163.370],
  ["M9", 240.797, 165.370],
  ["M9", 240.797, 167.370],
  ["M9", 240.797, 169.370],
  ["M9", 240.797, 171.370],
  ["M9", 244.643, 159.370],
  ["M9", 244.643, 161.370],
  ["M9", 244.643, 163.370],
  ["M9", 244.643, 165.370],
  ["M9", 244.643, 167.370],
  ["M9", 244.643, 169.370],
  ["M9", 244.643, 171.370],
]
sources.VSS = [
  ["M9", 4.268, 34.370],
  ["M9", 4.268, 36.370],
  ["M9", 4.268, 38.370],
  ["M9", 4.268, 40.370],
  ["M9", 4.268, 42.370],
  ["M9", 4.268, 44.370],
  ["M9", 4.268, 46.370],
  ["M9", 8.114, 34.370],
  ["M9", 8.114, 36.370],
  ["M9", 8.114, 38.370],
  ["M9", 8.114, 40.370],
  ["M9", 8.114, 42.370],
  ["M9", 8.114, 44.370],
  ["M9", 8.114, 46.370],
  ["M9", 11.960, 34.370],
  ["M9", 11.960, 36.370],
  ["M9", 11.960, 38.370],
  ["M9", 11.960, 40.370],
  ["M9", 11.960, 42.370],
  ["M9", 11.960, 44.370],
  ["M9", 11.960, 46.370],
  ["M9", 15.806, 34.370],
  ["M9", 15.806, 36.370],
  ["M9", 15.806, 38.370],
  ["M9", 15.806, 40.370],
  ["M9", 15.806, 42.370],
  ["M9", 15.806, 44.370],
  ["M9", 15.806, 46.370],
  ["M9", 19.652, 34.370],
  ["M9", 19.652, 36.370],
  ["M9", 19.652, 38.370],
  ["M9", 19.652, 40.370],
  ["M9", 19.652, 42.370],
  ["M9", 19.652, 44.370],
  ["M9", 19.652, 46.370],
  ["M9", 4.268, 84.370],
  ["M9", 4.268, 86.370],
  ["M9", 4.268, 88.370],
  ["M9", 4.268, 90.370],
  ["M9", 4.268, 92.370],
  ["M9", 4.268, 94.370],
  ["M9", 4.268, 96.370],
  ["M9", 8.114, 84.370],
  ["M9", 8.114, 86.370],
  ["M9", 8.114, 88.370],
  ["M9", 8.114, 90.370],
  ["M9", 8.114, 92.370],
  ["M9", 8.114, 94.370],
  ["M9", 8.114, 96.370],
  ["M9", 11.960, 84.370],
  ["M9", 11.960, 86.370],
  ["M9", 11.960, 88.370],
  ["M9", 11.960, 90.370],
  ["M9", 11.960, 92.370],
  ["M9", 11.960, 94.370],
  ["M9", 11.960, 96.370],
  ["M9", 15.806, 84.370],
  ["M9", 15.806, 86.370],
  ["M9", 15.806, 88.370],
  ["M9", 15.806, 90.370],
  ["M9", 15.806, 92.370],
  ["M9", 15.806, 94.370],
  ["M9", 15.806, 96.370],
  ["M9", 19.652, 84.370],
  ["M9", 19.652, 86.370],
  ["M9", 19.652, 88.370],
  ["M9", 19.652, 90.370],
  ["M9", 19.652, 92.370],
  ["M9", 19.652, 94.370],
  ["M9", 19.652, 96.370],
  ["M9", 4.268, 134.370],
  ["M9", 4.268, 136.370],
  ["M9", 4.268, 138.370],
  ["M9", 4.268, 140.370],
  ["M9", 4.268, 142.370],
  ["M9", 4.268, 144.370],
  ["M9", 4.268, 146.370],
  ["M9", 8.114, 134.370],
  ["M9", 8.114, 136.370],
  ["M9", 8.114, 138.370],
  ["M9", 8.114, 140.370],
  ["M9", 8.114, 142.370],
  ["M9", 8.114, 144.370],
  ["M9", 8.114, 146.370],
  ["M9", 11.960, 134.370],
  ["M9", 11.960, 136.370],
  ["M9", 11.960, 138.370],
  ["M9", 11.960, 140.370],
  ["M9", 11.960, 142.370],
  ["M9", 11.960, 144.370],
  ["M9", 11.960, 146.370],
  ["M9", 15.806, 134.370],
  ["M9", 15.806, 136.370],
  ["M9", 15.806, 138.370],
  ["M9", 15.806, 140.370],
  ["M9", 15.806, 142.370],
  ["M9", 15.806, 144.370],
  ["M9", 15.806, 146.370],
  ["M9", 19.652, 134.370],
  ["M9", 19.652, 136.370],
  ["M9", 19.652, 138.370],
  ["M9", 19.652, 140.370],
  ["M9", 19.652, 142.370],
  ["M9", 19.652, 144.370],
  ["M9", 19.652, 146.370],
  ["M9", 4.268, 184.370],
  ["M9", 4.268, 186.370],
  ["M9", 4.268, 188.370],
  ["M9", 4.268, 190.370],
  ["M9", 4.268, 192.370],
  ["M9", 4.268, 194.370],
  ["M9", 4.268, 196.370],
  ["M9", 8.114, 184.370],
  ["M9", 8.114, 186.370],
  ["M9", 8.114, 188.370],
  ["M9", 8.114, 190.370],
  ["M9", 8.114, 192.370],
  ["M9", 8.114, 194.370],
  ["M9", 8.114, 196.370],
  ["M9", 11.960, 184.370],
  ["M9", 11.960, 186.370],
  ["M9", 11.960, 188.370],
  ["M9", 11.960, 190.370],
  ["M9", 11.960, 192.370],
  ["M9", 11.960, 194.370],
  ["M9", 11.960, 196.370],
  ["M9", 15.806, 184.370],
  ["M9", 15.806, 186.370],
  ["M9", 15.806, 188.370],
  ["M9", 15.806, 190.370],
  ["M9", 15.806, 192.370],
  ["M9", 15.806, 194.370],
  ["M9", 15.806, 196.370],
  ["M9", 19.652, 184.370],
  ["M9", 19.652, 186.370],
  ["M9", 19.652, 188.370],
  ["M9", 19.652, 190.370],
  ["M9", 19.652, 192.370],
  ["M9", 19.652, 194.370],
  ["M9", 19.652, 196.370],
  ["M9", 54.266, 34.370],
  ["M9", 54.266, 36.370],
  ["M9", 54.266, 38.370],
  ["M9", 54.266, 40.370],
  ["M9", 54.266, 42.370],
  ["M9", 54.266, 44.370],
  ["M9", 54.266, 46.370],
  ["M9", 58.112, 34.370],
  ["M9", 58.112, 36.370],
  ["M9", 58.112, 38.370],
  ["M9", 58.112, 40.370],
  ["M9", 58.112, 42.370],
  ["M9", 58.112, 44.370],
  ["M9", 58.112, 46.370],
  ["M9", 61.958, 34.370],
  ["M9", 61.958, 36.370],
  ["M9", 61.958, 38.370],
  ["M9", 61.958, 40.370],
  ["M9", 61.958, 42.370],
  ["M9", 61.958, 44.370],
  ["M9", 61.958, 46.370],
  ["M9", 65.804, 34.370],
  ["M9", 65.804, 36.370],
  ["M9", 65.804, 38.370],
  ["M9", 65.804, 40.370],
  ["M9", 65.804, 42.370],
  ["M9", 65.804, 44.370],
  ["M9", 65.804, 46.370],
  ["M9", 69.650, 34.370],
  ["M9", 69.650, 36.370],
  ["M9", 69.650, 38.370],
  ["M9", 69.650, 40.370],
  ["M9", 69.650, 42.370],
  ["M9", 69.650, 44.370],
  ["M9", 69.650, 46.370],
  ["M9", 54.266, 84.370],
  ["M9", 54.266, 86.370],
  ["M9", 54.266, 88.370],
  ["M9", 54.266, 90.370],
  ["M9", 54.266, 92.370],
  ["M9", 54.266, 94.370],
  ["M9", 54.266, 96.370],
  ["M9", 58.112, 84.370],
  ["M9", 58.112, 86.370],
  ["M9", 58.112, 88.370],
  ["M9", 58.112, 90.370],
  ["M9", 58.112, 92.370],
  ["M9", 58.112, 94.370],
  ["M9", 58.112, 96.370],
  ["M9", 61.958, 84.370],
  ["M9", 61.958, 86.370],
  ["M9", 61.958, 88.370],
  ["M9", 61.958, 90.370],
  ["M9", 61.958, 92.370],
  ["M9", 61.958, 94.370],
  ["M9", 61.958, 96.370],
  ["M9", 65.804, 84.370],
  ["M9", 65.804, 86.370],
  ["M9", 65.804, 88.370],
  ["M9", 65.804, 90.370],
  ["M9", 65.804, 92.370],
  ["M9", 65.804, 94.370],
  ["M9", 65.804, 96.370],
  ["M9", 69.650, 84.370],
  ["M9", 69.650, 86.370],
  ["M9", 69.650, 88.370],
  ["M9", 69.650, 90.370],
  ["M9", 69.650, 92.370],
  ["M9", 69.650, 94.370],
  ["M9", 69.650, 96.370],
  ["M9", 54.266, 134.370],
  ["M9", 54.266, 136.370],
  ["M9", 54.266, 138.370],
  ["M9", 54.266, 140.370],
  ["M9", 54.266, 142.370],
  ["M9", 54.266, 144.370],
  ["M9", 54.266, 146.370],
  ["M9", 58.112, 134.370],
  ["M9", 58.112, 136.370],
  ["M9", 58.112, 138.370],
  ["M9", 58.112, 140.370],
  ["M9", 58.112, 142.370],
  ["M9", 58.112, 144.370],
  ["M9", 58.112, 146.370],
  ["M9", 61.958, 134.370],
  ["M9", 61.958, 136.370],
  ["M9", 61.958, 138.370],
  ["M9", 61.958, 140.370],
  ["M9", 61.958, 142.370],
  ["M9", 61.958, 144.370],
  ["M9", 61.958, 146.370],
  ["M9", 65.804, 134.370],
  ["M9", 65.804, 136.370],
  ["M9", 65.804, 138.370],
  ["M9", 65.804, 140.370],
  ["M9", 65.804, 142.370],
  ["M9", 65.804, 144.370],
  ["M9", 65.804, 146.370],
  ["M9", 69.650, 134.370],
  ["M9", 69.650, 136.370],
  ["M9", 69.650, 138.370],
  ["M9", 69.650, 140.370],
  ["M9", 69.650, 142.370],
  ["M9", 69.650, 144.370],
  ["M9", 69.650, 146.370],
  ["M9", 54.266, 184.370],
  ["M9", 54.266, 186.370],
  ["M9", 54.266, 188.370],
  ["M9", 54.266, 190.370],
  ["M9", 54.266, 192.370],
  ["M9", 54.266, 194.370],
  ["M9", 54.266, 196.370],
  ["M9", 58.112, 184.370],
  ["M9", 58.112, 186.370],
  ["M9", 58.112, 188.370],
  ["M9", 58.112, 190.370],
  ["M9", 58.112, 192.370],
  ["M9", 58.112, 194.370],
  ["M9", 58.112, 196.370],
  ["M9", 61.958, 184.370],
  ["M9", 61.958, 186.370],
  ["M9", 61.958, 188.370],
  ["M9", 61.958, 190.370],
  ["M9", 61.958, 192.370],
  ["M9", 61.958, 194.370],
  ["M9", 61.958, 196.370],
  ["M9", 65.804, 184.370],
  ["M9", 65.804, 186.370],
  ["M9", 65.804, 188.370],
  ["M9", 65.804, 190.370],
  ["M9", 65.804, 192.370],
  ["M9", 65.804, 194.370],
  ["M9", 65.804, 196.370],
  ["M9", 69.650, 184.370],
  ["M9", 69.650, 186.370],
  ["M9", 69.650, 188.370],
  ["M9", 69.650, 190.370],
  ["M9", 69.650, 192.370],
  ["M9", 69.650, 194.370],
  ["M9", 69.650, 196.370],
  ["M9", 104.264, 34.370],
  ["M9", 104.264, 36.370],
  ["M9", 104.264, 38.370],
  ["M9", 104.264, 40.370],
  ["M9", 104.264, 42.370],
  ["M9", 104.264, 44.370],
  ["M9", 104.264, 46.370],
  ["M9", 108.110, 34.370],
  ["M9", 108.110, 36.370],
  ["M9", 108.110, 38.370],
  ["M9", 108.110, 40.370],
  ["M9", 108.110, 42.370],
  ["M9", 108.110, 44.370],
  ["M9", 108.110, 46.370],
  ["M9", 111.956, 34.370],
  ["M9", 111.956, 36.370],
  ["M9", 111.956, 38.370],
  ["M9", 111.956, 40.370],
  ["M9", 111.956, 42.370],
  ["M9", 111.956, 44.370],
  ["M9", 111.956, 46.370],
  ["M9", 115.802, 34.370],
  ["M9", 115.802, 36.370],
  ["M9", 115.802, 38.370],
  ["M9", 115.802, 40.370],
  ["M9", 115.802, 42.370],
  ["M9", 115.802, 44.370],
  ["M9", 115.802, 46.370],
  ["M9", 119.648, 34.370],
  ["M9", 119.648, 36.370],
  ["M9", 119.648, 38.370],
  ["M9", 119.648, 40.370],
  ["M9", 119.648, 42.370],
  ["M9", 119.648, 44.370],
  ["M9", 119.648, 46.370],
  ["M9", 104.264, 84.370],
  ["M9", 104.264, 86.370],
  ["M9", 104.264, 88.370],
  ["M9", 104.264, 90.370],
  ["M9", 104.264, 92.370],
  ["M9", 104.264, 94.370],
  ["M9", 104.264, 96.370],
  ["M9", 108.110, 84.370],
  ["M9", 108.110, 86.370],
  ["M9", 108.110, 88.370],
  ["M9", 108.110, 90.370],
  ["M9", 108.110, 92.370],
  ["M9", 108.110, 94.370],
  ["M9", 108.110, 96.370],
  ["M9", 111.956, 84.370],
  ["M9", 111.956, 86.370],
  ["M9", 111.956, 88.370],
  ["M9", 111.956, 90.370],
  ["M9", 111.956, 92.370],
  ["M9", 111.956, 94.370],
  ["M9", 111.956, 96.370],
  ["M9", 115.802, 84.370],
  ["M9", 115.802, 86.370],
  ["M9", 115.802, 88.370],
  ["M9", 115.802, 90.370],
  ["M9", 115.802, 92.370],
  ["M9", 115.802, 94.370],
  ["M9", 115.802, 96.370],
  ["M9", 119.648, 84.370],
  ["M9", 119.648, 86.370],
  ["M9", 119.648, 88.370],
  ["M9", 119.648, 90.370],
  ["M9", 119.648, 92.370],
  ["M9", 119.648, 94.370],
  ["M9", 119.648, 96.370],
  ["M9", 104.264, 134.370],
  ["M9", 104.264, 136.370],
  ["M9", 104.264, 138.370],
  ["M9", 104.264, 140.370],
  ["M9", 104.264, 142.370],
  ["M9", 104.264, 144.370],
  ["M9", 104.264, 146.370],
  ["M9", 108.110, 134.370],
  ["M9", 108.110, 136.370],
  ["M9", 108.110, 138.370],
  ["M9", 108.110, 140.370],
  ["M9", 108.110, 142.370],
  ["M9", 108.110, 144.370],
  ["M9", 108.110, 146.370],
  ["M9", 111.956, 134.370],
  ["M9", 111.956, 136.370],
  ["M9", 111.956, 138.370],
  ["M9", 111.956, 140.370],
  ["M9", 111.956, 142.370],
  ["M9", 111.956, 144.370],
  ["M9", 111.956, 146.370],
  ["M9", 115.802, 134.370],
  ["M9", 115.802, 136.370],
  ["M9", 115.802, 138.370],
  ["M9", 115.802, 140.370],
  ["M9", 115.802, 142.370],
  ["M9", 115.802, 144.370],
  ["M9", 115.802, 146.370],
  ["M9", 119.648, 134.370],
  ["M9", 119.648, 136.370],
  ["M9", 119.648, 138.370],
  ["M9", 119.648, 140.370],
  ["M9", 119.648, 142.370],
  ["M9", 119.648, 144.370],
  ["M9", 119.648, 146.370],
  ["M9", 104.264, 184.370],
  ["M9", 104.264, 186.370],
  ["M9", 104.264, 188.370],
  ["M9", 104.264, 190.370],
  ["M9", 104.264, 192.370],
  ["M9", 104.264, 194.370],
  ["M9", 104.264, 196.370],
  ["M9", 108.110, 184.370],
  ["M9", 108.110, 186.370],
  ["M9", 108.110, 188.370],
  ["M9", 108.110, 190.370],
  ["M9", 108.110, 192.370],
  ["M9", 108.110, 194.370],
  ["M9", 108.110, 196.370],
  ["M9", 111.956, 184.370],
  ["M9", 111.956, 186.370],
  ["M9", 111.956, 188.370],
  ["M9", 111.956, 190.370],
  ["M9", 111.956, 192.370],
  ["M9", 111.956, 194.370],
  ["M9", 111.956, 196.370],
  ["M9", 115.802, 184.370],
  ["M9", 115.802, 186.370],
  ["M9", 115.802, 188.370],
  ["M9", 115.802, 190.370],
  ["M9", 115.802, 192.370],
  ["M9", 115.802, 194.370],
  ["M9", 115.802, 196.370],
  ["M9", 119.648, 184.370],
  ["M9", 119.648, 186.370],
  ["M9", 119.648, 188.370],
  ["M9", 119.648, 190.370],
  ["M9", 119.648, 192.370],
  ["M9", 119.648, 194.370],
  ["M9", 119.648, 196.370],
  ["M9", 154.262, 34.370],
  ["M9", 154.262, 36.370],
  ["M9", 154.262, 38.370],
  ["M9", 154.262, 40.370],
  ["M9", 154.262, 42.370],
  ["M9", 154.262, 44.370],
  ["M9", 154.262, 46.370],
  ["M9", 158.108, 34.370],
  ["M9", 158.108, 36.370],
  ["M9", 158.108, 38.370],
  ["M9", 158.108, 40.370],
  ["M9", 158.108, 42.370],
  ["M9", 158.108, 44.370],
  ["M9", 158.108, 46.370],
  ["M9", 161.954, 34.370],
  ["M9", 161.954, 36.370],
  ["M9", 161.954, 38.370],
  ["M9", 161.954, 40.370],
  ["M9", 161.954, 42.370],
  ["M9", 161.954, 44.370],
  ["M9", 161.954, 46.370],
  ["M9", 165.800, 34.370],
  ["M9", 165.800, 36.370],
  ["M9", 165.800, 38.370],
  ["M9", 165.800, 40.370],
  ["M9", 165.800, 42.370],
  ["M9", 165.800, 44.370],
  ["M9", 165.800, 46.370],
  ["M9", 169.646, 34.370],
  ["M9", 169.646, 36.370],
  ["M9", 169.646, 38.370],
  ["M9", 169.646, 40.370],
  ["M9", 169.646, 42.370],
  ["M9", 169.646, 44.370],
  ["M9", 169.646, 46.370],
  ["M9", 154.262, 84.370],
  ["M9", 154.262, 86.370],
  ["M9", 154.262, 88.370],
  ["M9", 154.262, 90.370],
  ["M9", 154.262, 92.370],
  ["M9", 154.262, 94.370],
  ["M9", 154.262, 96.370],
  ["M9", 158.108, 84.370],
  ["M9", 158.108, 86.370],
  ["M9", 158.108, 88.370],
  ["M9", 158.108, 90.370],
  ["M9", 158.108, 92.370],
  ["M9", 158.108, 94.370],
  ["M9", 158.108, 96.370],
  ["M9", 161.954, 84.370],
  ["M9", 161.954, 86.370],
  ["M9", 161.954, 88.370],
  ["M9", 161.954, 90.370],
  ["M9", 161.954, 92.370],
  ["M9", 161.954, 94.370],
  ["M9", 161.954, 96.370],
  ["M9", 165.800, 84.370],
  ["M9", 165.800, 86.370],
  ["M9", 165.800, 88.370],
  ["M9", 165.800, 90.370],
  ["M9", 165.800, 92.370],
  ["M9", 165.800, 94.370],
  ["M9", 165.800, 96.370],
  ["M9", 169.646, 84.370],
  ["M9", 169.646, 86.370],
  ["M9", 169.646, 88.370],
  ["M9", 169.646, 90.370],
  ["M9", 169.646, 92.370],
  ["M9", 169.646, 94.370],
  ["M9", 169.646, 96.370],
  ["M9", 154.262, 134.370],
  ["M9", 154.262, 136.370],
  ["M9", 154.262, 138.370],
  ["M9", 154.262, 140.370],
  ["M9", 154.262, 142.370],
  ["M9", 154.262, 144.370],
  ["M9", 154.262, 146.370],
  ["M9", 158.108, 134.370],
  ["M9", 158.108, 136.370],
  ["M9", 158.108, 138.370],
  ["M9", 158.108, 140.370],
  ["M9", 158.108, 142.370],
  ["M9", 158.108, 144.370],
  ["M9", 158.108, 146.370],
  ["M9", 161.954, 134.370],
  ["M9", 161.954, 136.370],
  ["M9", 161.954, 138.370],
  ["M9", 161.954, 140.370],
  ["M9", 161.954, 142.370],
  ["M9", 161.954, 144.370],
  ["M9", 161.954, 146.370],
  ["M9", 165.800, 134.370],
  ["M9", 165.800, 136.370],
  ["M9", 165.800, 138.370],
  ["M9", 165.800, 140.370],
  ["M9", 165.800, 142.370],
  ["M9", 165.800, 144.370],
  ["M9", 165.800, 146.370],
  ["M9", 169.646, 134.370],
  ["M9", 169.646, 136.370],
  ["M9", 169.646, 138.370],
  ["M9", 169.646, 140.370],
  ["M9", 169.646, 142.370],
  ["M9", 169.646, 144.370],
  ["M9", 169.646, 146.370],
  ["M9", 154.262, 184.370],
  ["M9", 154.262, 186.370],
  ["M9", 154.262, 188.370],
  ["M9", 154.262, 190.370],
  ["M9", 154.262, 192.370],
  ["M9", 154.262, 194.370],
  ["M9", 154.262, 196.370],
  ["M9", 158.108, 184.370],
  ["M9", 158.108, 186.370],
  ["M9", 158.108, 188.370],
  ["M9", 158.108, 190.370],
  ["M9", 158.108, 192.370],
  ["M9", 158.108, 194.370],
  ["M9", 158.108, 196.370],
  ["M9", 161.954, 184.370],
  ["M9", 161.954, 186.370],
  ["M9", 161.954, 188.370],
  ["M9", 161.954, 190.370],
  ["M9", 161.954, 192.370],
  ["M9", 161.954, 194.370],
  ["M9", 161.954, 196.370],
  ["M9", 165.800, 184.370],
  ["M9", 165.800, 186.370],
  ["M9", 165.800, 188.370],
  ["M9", 165.800, 190.370],
  ["M9", 165.800, 192.370],
  ["M9", 165.800, 194.370],
  ["M9", 165.800, 196.370],
  ["M9", 169.646, 184.370],
  ["M9", 169.646, 186.370],
  ["M9", 169.646, 188.370],
  ["M9", 169.646, 190.370],
  ["M9", 169.646, 192.370],
  ["M9", 169.646, 194.370],
  ["M9", 169.646, 196.370],
  ["M9", 204.260, 34.370],
  ["M9", 204.260, 36.370],
  ["M9", 204.260, 38.370],
  ["M9", 204.260, 40.370],
  ["M9", 204.260, 42.370],
  ["M9", 204.260, 44.370],
  ["M9", 204.260, 46.370],
  ["M9", 208.106, 34.370],
  ["M9", 208.106, 36.370],
  ["M9", 208.106, 38.370],
  ["M9", 208.106, 40.370],
  ["M9", 208.106, 42.370],
  ["M9", 208.106, 44.370],
  ["M9", 208.106, 46.370],
  ["M9", 211.952, 34.370],
  ["M9", 211.952, 36.370],
  ["M9", 211.952, 38.370],
  ["M9", 211.952, 40.370],
  ["M9", 211.952, 42.370],
  ["M9", 211.952, 44.370],
  ["M9", 211.952, 46.370],
  ["M9", 215.798, 34.370],
  ["M9", 215.798, 36.370],
  ["M9", 215.798, 38.370],
  ["M9", 215.798, 40.370],
  ["M9", 215.798, 42.370],
  ["M9", 215.798, 44.370],
  ["M9", 215.798, 46.370],
  ["M9", 219.644, 34.370],
  ["M9", 219.644, 36.370],
  ["M9", 219.644, 38.370],
  ["M9", 219.644, 40.370],
  ["M9", 219.644, 42.370],
  ["M9", 219.644, 44.370],
  ["M9", 219.644, 46.370],
  ["M9", 204.260, 84.370],
  ["M9", 204.260, 86.370],
  ["M9", 204.260, 88.370],
  ["M9", 204.260, 90.370],
  ["M9", 204.260, 92.370],
  ["M9", 204.260, 94.370],
  ["M9", 204.260, 96.370],
  ["M9", 208.106, 84.370],
  ["M9", 208.106, 86.370],
  ["M9", 208.106, 88.370],
  ["M9", 208.106, 90.370],
  ["M9", 208.106, 92.370],
  ["M9", 208.106, 94.370],
  ["M9", 208.106, 96.370],
  ["M9", 211.952, 84.370],
  ["M9", 211.952, 86.370],
  ["M9", 211.952, 88.370],
  ["M9", 211.952, 90.370],
  ["M9", 211.952, 92.370],
  ["M9", 211.952, 94.370],
  ["M9", 211.952, 96.370],
  ["M9", 215.798, 84.370],
  ["M9", 215.798, 86.370],
  ["M9", 215.798, 88.370],
  ["M9", 215.798, 90.370],
  ["M9", 215.798, 92.370],
  ["M9", 215.798, 94.370],
  ["M9", 215.798, 96.370],
  ["M9", 219.644, 84.370],
  ["M9", 219.644, 86.370],
  ["M9", 219.644, 88.370],
  ["M9", 219.644, 90.370],
  ["M9", 219.644, 92.370],
  ["M9", 219.644, 94.370],
  ["M9", 219.644, 96.370],
  ["M9", 204.260, 134.370],
  ["M9", 204.260, 136.370],
  ["M9", 204.260, 138.370],
  ["M9", 204.260, 140.370],
  ["M9", 204.260, 142.370],
  ["M9", 204.260, 144.370],
  ["M9", 204.260, 146.370],
  ["M9", 208.106, 134.370],
  ["M9", 208.106, 136.370],
  ["M9", 208.106, 138.370],
  ["M9", 208.106, 140.370],
  ["M9", 208.106, 142.370],
  ["M9", 208.106, 144.370],
  ["M9", 208.106, 146.370],
  ["M9", 211.952, 134.370],
  ["M9", 211.952, 136.370],
  ["M9", 211.952, 138.370],
  ["M9", 211.952, 140.370],
  ["M9", 211.952, 142.370],
  ["M9", 211.952, 144.370],
  ["M9", 211.952, 146.370],
  ["M9", 215.798, 134.370],
  ["M9", 215.798, 136.370],
  ["M9", 215.798, 138.370],
  ["M9", 215.798, 140.370],
  ["M9", 215.798, 142.370],
  ["M9", 215.798, 144.370],
  ["M9", 215.798, 146.370],
  ["M9", 219.644, 134.370],
  ["M9", 219.644, 136.370],
  ["M9", 219.644, 138.370],
  ["M9", 219.644, 140.370],
  ["M9", 219.644, 142.370],
  ["M9", 219.644, 144.370],
  ["M9", 219.644, 146.370],
  ["M9", 204.260, 184.370],
  ["M9", 204.260, 186.370],
  ["M9", 204.260, 188.370],
  ["M9", 204.260, 190.370],
  ["M9", 204.260, 192.370],
  ["M9", 204.260, 194.370],
  ["M9", 204.260, 196.370],
  ["M9", 208.106, 184.370],
  ["M9", 208.106, 186.370],
  ["M9", 208.106, 188.370],
  ["M9", 208.106, 190.370],
  ["M9", 208.106, 192.370],
  ["M9", 208.106, 194.370],
  ["M9", 208.106, 196.370],
  ["M9", 211.952, 184.370],
  ["M9", 211.952, 186.370],
  ["M9", 211.952, 188.370],
  ["M9", 211.952, 190.370],
  ["M9", 211.952, 192.370],
  ["M9", 211.952, 194.370],
  ["M9", 211.952, 196.370],
  ["M9", 215.798, 184.370],
  ["M9", 215.798, 186.370],
  ["M9", 215.798, 188.370],
  ["M9", 215.798, 190.370],
  ["M9", 215.798, 192.370],
  ["M9", 215.798, 194.370],
  ["M9", 215.798, 196.370],
  ["M9", 219.644, 184.370],
  ["M9", 219.644, 186.370],
  ["M9", 219.644, 188.370],
  ["M9", 219.644, 190.370],
  ["M9", 219.644, 192.370],
  ["M9", 219.644, 194.370],
  ["M9", 219.644, 196.370],
  ["M9", 254.258, 34.370],
  ["M9", 254.258, 36.370],
  ["M9", 254.258, 38.370],
  ["M9", 254.258, 40.370],
  ["M9", 254.258, 42.370],
  ["M9", 254.258, 44.370],
  ["M9", 254.258, 46.370],
  ["M9", 258.104, 34.370],
  ["M9", 258.104, 36.370],
  ["M9", 258.104, 38.370],
  ["M9", 258.104, 40.370],
  ["M9", 258.104, 42.370],
  ["M9", 258.104, 44.370],
  ["M9", 258.104, 46.370],
  ["M9", 261.950, 34.370],
  ["M9", 261.950, 36.370],
  ["M9", 261.950, 38.370],
  ["M9", 261.950, 40.370],
  ["M9", 261.950, 42.370],
  ["M9", 261.950, 44.370],
  ["M9", 261.950, 46.370],
  ["M9", 265.796, 34.370],
  ["M9", 265.796, 36.370],
  ["M9", 265.796, 38.370],
  ["M9", 265.796, 40.370],
  ["M9", 265.796, 42.370],
  ["M9", 265.796, 44.370],
  ["M9", 265.796, 46.370],
  ["M9", 269.642, 34.370],
  ["M9", 269.642, 36.370],
  ["M9", 269.642, 38.370],
  ["M9", 269.642, 40.370],
  ["M9", 269.642, 42.370],
  ["M9", 269.642, 44.370],
  ["M9", 269.642, 46.370],
  ["M9", 254.258, 84.370],
  ["M9", 254.258, 86.370],
  ["M9", 254.258, 88.370],
  ["M9", 254.258, 90.370],
  ["M9", 254.258, 92.370],
  ["M9", 254.258, 94.370],
  ["M9", 254.258, 96.370],
  ["M9", 258.104, 84.370],
  ["M9", 258.104, 86.370],
  ["M9", 258.104, 88.370],
  ["M9", 258.104, 90.370],
  ["M9", 258.104, 92.370],
  ["M9", 258.104, 94.370],
  ["M9", 258.104, 96.370],
  ["M9", 261.950, 84.370],
  ["M9", 261.950, 86.370],
  ["M9", 261.950, 88.370],
  ["M9", 261.950, 90.370],
  ["M9", 261.950, 92.370],
  ["M9", 261.950, 94.370],
  ["M9", 261.950, 96.370],
  ["M9", 265.796, 84.370],
  ["M9", 265.796, 86.370],
  ["M9", 265.796, 88.370],
  ["M9", 265.796, 90.370],
  ["M9", 265.796, 92.370],
  ["M9", 265.796, 94.370],
  ["M9", 265.796, 96.370],
  ["M9", 269.642, 84.370],
  ["M9", 269.642, 86.370],
  ["M9", 269.642, 88.370],
  ["M9", 269.642, 90.370],
  ["M9", 269.642, 92.370],
  ["M9", 269.642, 94.370],
  ["M9", 269.642, 96.370],
  ["M9", 254.258, 134.370],
  ["M9", 254.258, 136.370],
  ["M9", 254.258, 138.370],
  ["M9", 254.258, 140.370],
  ["M9", 254.258, 142.370],
  ["M9", 254.258, 144.370],
  ["M9", 254.258, 146.370],
  ["M9", 258.104, 134.370],
  ["M9", 258.104, 136.370],
  ["M9", 258.104, 138.370],
  ["M9", 258.104, 140.370],
  ["M9", 258.104, 142.370],
  ["M9", 258.104, 144.370],
  ["M9", 258.104, 146.370],
  ["M9", 261.950, 134.370],
  ["M9", 261.950, 136.370],
  ["M9", 261.950, 138.370],
  ["M9", 261.950, 140.370],
  ["M9", 261.950, 142.370],
  ["M9", 261.950, 144.370],
  ["M9", 261.950, 146.370],
  ["M9", 265.796, 134.370],
  ["M9", 265.796, 136.370],
  ["M9", 265.796, 138.370],
  ["M9", 265.796, 140.370],
  ["M9", 265.796, 142.370],
  ["M9", 265.796, 144.370],
  ["M9", 265.796, 146.370],
  ["M9", 269.642, 134.370],
  ["M9", 269.642, 136.370],
  ["M9", 269.642, 138.370],
  ["M9", 269.642, 140.370],
  ["M9", 269.642, 142.370],
  ["M9", 269.642, 144.370],
  ["M9", 269.642, 146.370],
  ["M9", 254.258, 184.370],
  ["M9", 254.258, 186.370],
  ["M9", 254.258, 188.370],
  ["M9", 254.258, 190.370],
  ["M9", 254.258, 192.370],
  ["M9", 254.258, 194.370],
  ["M9", 254.258, 196.370],
  ["M9", 258.104, 184.370],
  ["M9", 258.104, 186.370],
  ["M9", 258.104, 188.370],
  ["M9", 258.104, 190.370],
  ["M9", 258.104, 192.370],
  ["M9", 258.104, 194.370],
  ["M9", 258.104, 196.370],
  ["M9", 261.950, 184.370],
  ["M9", 261.950, 186.370],
  ["M9", 261.950, 188.370],
  ["M9", 261.950, 190.370],
  ["M9", 261.950, 192.370],
  ["M9", 261.950, 194.370],
  ["M9", 261.950, 196.370],
  ["M9", 265.796, 184.370],
  ["M9", 265.796, 186.370],
  ["M9", 265.796, 188.370],
  ["M9", 265.796, 190.370],
  ["M9", 265.796, 192.370],
  ["M9", 265.796, 194.370],
  ["M9", 265.796, 196.370],
  ["M9", 269.642, 184.370],
  ["M9", 269.642, 186.370],
  ["M9", 269.642, 188.370],
  ["M9", 269.642, 190.370],
  ["M9", 269.642, 192.370],
  ["M9", 269.642, 194.370],
  ["M9", 269.642, 196.370],
]

# Release 1.2's hand-off views, committed in views/credit/ and built by make handoff from the ECO's
# layout
[[rebuilt]]
committed = "views/credit/gwd.lef"
built = "build/credit/handoff/gwd.lef"

[[rebuilt]]
committed = "views/credit/gwd_SS.lib"
built = "build/credit/handoff/gwd_SS.lib"

[[rebuilt]]
committed = "views/credit/gwd_FF.lib"
built = "build/credit/handoff/gwd_FF.lib"
