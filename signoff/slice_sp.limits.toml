# slice partition of the single-port derivative: limits from the specification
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
# 1.8 mW for a register file that moves 64 bits a cycle on the workload,
# scaled at equal energy a bit to a macro that moves 256 bits a cycle
macro_mw.fakeram7_64x256 = 7.2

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

# slice outline fixed at the derivative's RTL freeze: die 100.116 x 100.170 um,
# core 97.956 x 98.010 um at 52% utilization of cells and two macros
[[goal]]
figure = "die_area_um2"
min = 10028.0
max = 10029.5
