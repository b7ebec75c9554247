# four-state simulation of the engine
# The simulator starts every register and memory at X. The netlists' cells
# come from Liberty models, which have no timing, so specify blocks are off.
FOUR_STATE_SIMULATE = $(SIMULATOR_EXE) sim --top four_state_tb --seed 1 --threads 1 -nospecify -f

# scan shift of the routed netlists, compiled with Verilator's options
SCAN_SHIFT_VERILATE = $(SIMULATOR_EXE) verilate
