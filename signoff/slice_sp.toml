# release 1.4: the slice with its store on two single-port banks
include = "signoff/slice_sp.limits.toml"
design = "designs/slice_sp.json"
name = "slice_sp"

[files]
synth = "build/slice_sp/synth.v"
def = "build/slice_sp/final.def"
gds = "build/slice_sp/final.gds"

# The Liberty is the derivative's copy without internal power, since the
# stated macro power is charged on top of it.
[[macro]]
name = "fakeram7_64x256"
lef = "build/platform/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/sp/lib/fakeram7_64x256.lib" }
model = ["build/sp/source/macros/fakeram7_64x256.sv"]

[[goal]]
figure = "power_mw"
max = 23.5

[[goal]]
figure = "cell_area_um2"
max = 2200.0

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
sdc = ["constraints/slice_sp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_sp_shift.sdc"]

# Every input comes from a spine register of the top and every output goes to one, each
# placed beside the slice's pins, so either side of the boundary holds only a register and a
# short wire. The top gets 250 ps of the 909 ps cycle and the slice keeps the rest.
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
