# slice partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 20,000 instances; ceiling at twice that
cells = 40000

[limits]
# 3% per rail shared between levels: 1% inside the slice
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.8

# core clock, 1.1 GHz functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# slice outline fixed at RTL freeze: 52% utilization of the frozen netlist,
# 85.0 x 85.05 um die
[[goal]]
figure = "die_area_um2"
min = 7228.0
max = 7230.0
