# four-state simulation of the engine
# The simulator starts every register and memory at X. The netlists' cells
# come from Liberty models, which have no timing, so specify blocks are off.
FOUR_STATE_SIMULATE = $(SIMULATOR_EXE) sim --top four_state_tb --seed 1 --threads 1 -nospecify -f

# scan shift of the routed netlists, compiled with Verilator's options
SCAN_SHIFT_VERILATE = $(SIMULATOR_EXE) verilate

# cell models without delays, written from Liberty
# $(CELL_MODELS) OUTPUT LIBERTY... writes no model for a clock gate or a
# multi-bit flop, whose function Liberty does not give, so the callers model
# the clock gates themselves.
CELL_MODELS = $(SYNTHESIS_EXE) $(ROOT)/tools/cell_models.tcl

# unit benches of the top's blocks, from X in four states
# $(UNIT_BENCH_SIMULATE) TOP FILES...
UNIT_BENCH_SIMULATE = $(SIMULATOR_EXE) sim --seed 1 --threads 1 --top
