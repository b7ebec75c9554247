# release 1.3: release 1.2's slice at a 0.833 ns core clock
include = "signoff/slice.limits.toml"
design = "designs/slice_hs.json"
name = "slice_hs"

[files]
synth = "build/slice_hs/synth.v"
def = "build/slice_hs/final.def"
gds = "build/slice_hs/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/hs/source/macros/fakeregfile_64x64.sv"]

[[goal]]
figure = "period_ns"
max = 0.8334

# tile time on the workload at this grade, recorded
[[goal]]
figure = "tile_time_ns"
value = "bench_tile_cycles * period_ns"

[[goal]]
figure = "power_mw"
max = 24.0

[[goal]]
figure = "cell_area_um2"
max = 1905.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[mode]]
name = "func"
sdc = ["constraints/slice_hs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_hs_shift.sdc"]

# Every input comes from a spine register of the top and every output goes to one, each
# placed beside the slice's pins, so either side of the boundary holds only a register and a
# short wire. The top gets 250 ps of the 833 ps cycle and the slice keeps the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
