# benches of the single-port derivative in the simulator
# $(call STORE_BENCH_SIMULATE,SEED,FILES) runs the store's unit bench from X
# in four states. The run exits 1 on an error or a failed assertion.
STORE_BENCH_SIMULATE = $(SIMULATOR_EXE) sim --threads 1 --top lgu_psum_store_tb --seed $(1) $(2) +seed=$(1)

# the same command for the mutant script, which adds the seed, the files and +seed
STORE_MUTANT_SIMULATE = $(SIMULATOR_EXE) sim --threads 1 --top lgu_psum_store_tb --seed

# $(call SLICE_BENCH_SIMULATE,SEED,LIST,FILES) runs the released slice bench
# with a file list of the derivative, whose paths are relative to its copy
SLICE_BENCH_SIMULATE = $(SIMULATOR_EXE) sim --threads 1 --top lgu_slice_tb --seed $(1) -f $(2) $(3)
