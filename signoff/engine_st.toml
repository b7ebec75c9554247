# release 1.5: release 1.4's engine with the status crossing mended
# The bump model is release 1.0's, with feed points taken from this layout's
# own M9 straps.
include = ["signoff/engine_sp.limits.toml", "signoff/engine_st_power.toml"]
design = "designs/engine_st.json"
name = "engine_st"

[files]
synth = "build/engine_st/synth.v"
def = "build/engine_st/final.def"
gds = "build/engine_st/final.gds"

# The Liberty is the derivative's copy without internal power, since the
# stated macro power is charged on top of it.
[[macro]]
name = "fakeram7_64x256"
lef = "build/platform/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/sp/lib/fakeram7_64x256.lib" }
model = ["build/sp/source/macros/fakeram7_64x256.sv"]

[[macro]]
name = "lgu_slice"
lef = "build/slice_sp/lgu_slice.lef"
gds = "build/slice_sp/final.gds"
lib = { slow = "build/slice_sp/lgu_slice_slow.lib", typical = "build/slice_sp/lgu_slice_typical.lib", fast = "build/slice_sp/lgu_slice_fast.lib" }

# release 1.0's pin order and placement about the spine's middle, on this outline
[[rebuilt]]
committed = "doc/pins/engine_st/engine_*.csv"
built = "build/engine_st/pins/engine_*.csv"

[[goal]]
figure = "power_mw"
max = 198.0

# the top's own cells; the slices are blocks here
[[goal]]
figure = "cell_area_um2"
max = 6064.0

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
sdc = ["constraints/engine_st_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_st_shift.sdc"]

# In the functional mode the scan ports keep the tester's share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "a slave without wait states that answers only OKAY"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite signals that a slave without wait states or protection does not use, and the bit that tells a sequential transfer from a non-sequential one"

[[allow]]
what = "unread_input"
names = ["hwdata[21]", "hwdata[22]", "hwdata[29]", "hwdata[30]"]
reason = "bits that no register field of the register map holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.reset_ack"]
reason = "request and reset acknowledge of the START handshake, levels that a two-flop synchronizer takes into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.ack", "u_core_ctrl.reset_flag", "u_core_ctrl.active", "u_core_ctrl.tile_toggle", "u_core_ctrl.done_toggle"]
reason = "acknowledge, reset flag, running state and the tile and run toggles, each taken into hclk by a two-flop synchronizer. Each wire is bounded to one core period, so bits that change at one clk edge arrive at most one hclk edge apart, and the register block finds toggle changes one register later than the reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_length", "u_regs.hold_tiles", "u_regs.hold_enable", "u_regs.hold_shift"]
reason = "the holding register is loaded only while no request is pending, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous core reset enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the core reset past its synchronizer, and the tester holds it high while shifting"
