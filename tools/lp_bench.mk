# engine testbench of a patched copy of the sources, built with the options
# that the sign-off command gives its bench
# $(ENGINE_BENCH_VERILATE) OBJECT_DIR FILES... writes OBJECT_DIR/bench
ENGINE_BENCH_VERILATE = $(SIMULATOR_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style --x-initial unique --x-assign unique --top-module lgu_tb -o bench -j $(NUM_CORES) --Mdir
