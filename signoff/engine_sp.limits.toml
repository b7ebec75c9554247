# engine top level of the single-port derivative: limits from the specification
kind = "block"
kit = "asap7"

# planned 15,000 instances in the top's own logic; ceiling at twice that
cells = 30000

[limits]
# 3% per rail shared between levels: 2% for the engine grid and top cells
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.1 GHz functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weight stream from the HBM-side fabric
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# activation stream
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# result stream to the vector unit
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# tester timing in scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# tile throughput: 65,536 cycles plus at most 4,600 for both adapter projections
[[goal]]
figure = "bench_tile_cycles"
max = 70136

# engine outline fixed at the derivative's RTL freeze: 2:1, 465.480 x 232.740 um, from the frozen slice
[[goal]]
figure = "die_area_um2"
min = 108335.0
max = 108337.0
